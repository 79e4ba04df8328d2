# Floorplan of ocmulgee_sdfec: outline, macros and keep-outs, pins, taps,
# power grid, supply feed points, slice columns and scan chains.
# Figures in um unless named otherwise. The floorplan document gives the
# reasons at length; each figure names its section.

# Outline (floorplan document, Outline)
# Held fixed since RTL freeze: the core that held the frozen netlist's cells,
# scan flops, taps and eight macros at 54% in run first-pass-3, 1.4 times as
# wide as tall (518 rows, 3,626 sites), with a 1.08 um margin to the die edge:
# a die of 197.964 x 142.020 um (28,115 um2, the specification's limit). A
# netlist whose starting utilization in it falls outside 52% to 56% no longer
# fits the plan, and the floorplan stage stops.
set outline_core_width 195.804
set outline_core_height 139.860
set outline_core_margin 1.08
set outline_utilization_range {0.52 0.56}
# The kit's site: 0.054 um wide, rows 0.27 um tall
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27
set track_script $block_platform_dir/openRoad/make_tracks.tcl
# A tap every 25 um of row plus two end caps; a tap is 0.108 x 0.27 um
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_width 0.108
# Rows stop 2 um short of the macros
set tap_halo 2

# Macros (floorplan document, Macros)
# Banks in a row on the north edge, in-flight stores beside their engines.
# Both macro kinds have every signal pin on the west edge in R0 (M4), so R0
# faces the pins west and MY faces them east. Sizes from the kit's LEF.
set bank_master fakeram_256x128
set bank_patterns {u_bank0/* u_bank1/* u_bank2/* u_bank3/*}
set bank_width 16.72
set bank_height 84.0
set store_master fakeregfile_64x64
set row_store_pattern u_row/*
set diag_store_pattern u_diag/*
set store_width 8.36
set store_height 28.0
# Macro y on the 48 nm M4 track grid, so that every M4 pin sits on a track
set macro_track_pitch 0.048
# Bank row: bank0 > channel_a < bank1 | bank2 > channel_b < bank3.
# The channels hold the read, rotator and write-data register columns.
set bank_orientations {MY R0 MY R0}
set channel_width 14.04
set bank_back_gap 2.16
# The row engine's region west of the bank row has the engine's share of the
# free area (floorplan document, Regions); the east region keeps 10 um at least
set row_engine_pattern u_row/*
set east_region_min_width 10.0
# Row engine stores stacked against bank0's back, pins west; diagonal engine
# stores under bank1 (R0) and bank2 (MY), pins toward the channels
set store_gap 2.16
set row_store_orientation R0
set diag_store_orientations {R0 MY}

# Keep-outs (floorplan document, Keep-outs)
# The gaps behind the macros are too narrow for taps, so no cell goes there.
# Channels keep half their area free for the hold buffers that every macro
# input needs later (about five an input); percent.
set channel_max_density 50

# Pins (interface document; floorplan document, Outline)
# Stream in on the west edge, stream out on the east edge, ring, reset and
# test on the south edge, each side in bit order
set pin_sides {
  in_*    left
  out_*   right
  ring_*  bottom
  rst_n   bottom
  test_mode bottom
  scan_*  bottom
}
# Clock at the middle of the south edge, on M5, a 0.024 x 0.240 um pin
set clock_port clk
set clock_pin_layer M5
set clock_pin_width 0.024
set clock_pin_length 0.240
# Signals on M4 (east and west edges) and M5 (south edge)
set pin_horizontal_layers M4
set pin_vertical_layers M5

# Power grid (floorplan document, Power grid)
# M1 and M2 rails, straps on M5 to M9, M8 and M9 for power alone; the
# block's supply pins are its M9 straps. With M7 at 10.8 um and M8 and M9
# at 1.6 um, the first sign-off run read a static drop of 3.1% on VDD and
# 2.4% on VSS against 2%, at the macros, with the upper layers' resistance
# dominating. M7 takes twice the straps at its widest width-table entry
# (0.544 um); M8 and M9 take twice the straps at 2.0 um, M8's maximum width
# in the LEF and M9's in the DRC deck (M9.W.5). Signals keep M7, of which
# they use 0.5%.
set power_net VDD
set ground_net VSS
set power_pin_layer M9
# {layer width spacing pitch offset}; rails follow the cell rows
set power_rails {
  {M1 0.018 0.54 0}
  {M2 0.018 0.54 0}
}
set power_straps {
  {M5 0.12  0.072 5.4  0.3}
  {M6 0.288 0.096 5.4  0.513}
  {M7 0.544 0.544 5.4  1.0}
  {M8 2.0   1.6   10.8 2.0}
  {M9 2.0   1.6   10.8 2.0}
}
# Vias between layer pairs, with a cut pitch where the stock arrays break a
# rule: stock V6 arrays stand 34 nm apart where the rules want 45 nm, and
# stock V8 arrays break the GDS wire check
set power_connects {
  {M1 M2 {}}
  {M2 M5 {}}
  {M5 M6 {}}
  {M6 M7 0.078}
  {M7 M8 {}}
  {M8 M9 0.114}
}
# Macros: their M4 supply rails meet the core grid's M5 straps, 1 um halo
set macro_grid_masters {fakeram_256x128 fakeregfile_64x64}
set macro_grid_halo {1.0 1.0 1.0 1.0}
set macro_grid_layers {M4 M5}

# Supply feed points (floorplan document, Supply feed points)
# A micro-bump array over the block that the chip must provide: columns
# 43.2 um apart, each midway between a VDD strap and the VSS strap 7.2 um to
# its right, rows 35 um apart, VDD and VSS alternating along a column and
# between columns. A bump's 16 um pad then lands on two straps of its own
# rail, whichever rail it carries; the feed points are three points on each
# such strap, at the pad's row and 6 um either side. In run first-pass-3 the
# columns stood over a VDD strap and the rows 40 um apart: a VDD pad landed on
# one strap and a VSS pad on two, and the drop read 1.99% on VDD and 1.33% on
# VSS; the symmetric feed read 1.43% and 1.53% on that layout.
set bump_row_pitch 35.0
set bump_column_pitch 43.2
set bump_column_offset 3.6
set bump_pad_half_width 8.0
set bump_pad_reach 6.0

# Slice columns (floorplan document, Slice placement)
# Bank read registers, the rotator register (the one register of u_rd_path)
# and the diagonal engine's input register. Lane l runs as a horizontal band
# at the height of bank bits [8l+7:8l]; channel A (bank0 and bank1) holds
# bits 8l to 8l+3 of the rotator and engine input registers, channel B
# (bank2 and bank3) bits 8l+4 to 8l+7.
set slice_bits 128
set slice_bank_read_pin rd_out
set slice_bank_prefix u_bank
set slice_channels {{0 1 0} {2 3 4}}
set slice_rotator_pattern u_rd_path/*
set slice_engine_input_pattern u_diag/*
# The engine input register lies at most three gates behind the rotator
set slice_engine_input_depth 4
# Columns 2.16 um clear of the macros; a flop is 1.35 um wide (DFFHQN/SDFH)
set slice_halo 2.16
set slice_flop_width 1.35
# The slice report allows each register two rows from its planned site
set slice_limit_rows 2

# Scan flops and chains (floorplan document, Outline; flow README, Scan chains)
# Chains are stitched on the built clock tree, by clock leaf (clock document,
# Clock tree).
# Plain flops become the kit's scan flops of the same edge, drive and
# flavour; flops with asynchronous set or reset have no scan twin.
set scan_enable_port scan_en
set scan_swap_regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|R|SL)$}
set scan_swap_master {SDF%sx%s_ASAP7_75t_%s}
set scan_kept_pattern DFF*
# 8 chains: 0 to 6 hold the clk registers in 7 upright strips, chain 7 the
# ring_clk registers, so no chain changes clock. Serpentine bands 5.4 um tall.
set scan_clk_chains 7
set scan_ring_chain 7
set scan_chain_clocks {clk ring_clk}
set scan_band_height 5.4
set scan_in_port scan_in
set scan_out_port scan_out
# A synchronizer's first stage never ends a chain
set scan_chain_end_avoid *meta_q*
set scan_port_buffer BUFx2_ASAP7_75t_L
# Kit cell families that stitching recognizes: rising- and falling-edge scan
# flops, registers without a scan twin, clock gates and buffers on a clock
# path, port buffers, and the RTL's tie cells on scan_out
set scan_flop_pattern SDFH*
set scan_flop_falling_pattern SDFL*
set scan_unscanned_patterns {DFF* *ASRH*}
set scan_clock_gate_pattern ICG*
set scan_buffer_pattern BUF*
set scan_tie_pattern TIE*
