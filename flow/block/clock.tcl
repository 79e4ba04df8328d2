# Clock tree of ocmulgee_sdfec: tree cells and options, long clock nets,
# macro clock pins, port-register balancing and hold repair.
# The clock wire RC layer is in setup.tcl, with the other parasitics.

# Root clock gates (clock document, Clock tree)
# The four gates (row, diag, bank and output clocks) feed 7,226 of the 8,107
# clk sinks. Where global placement left them, 70 to 110 um from the clk pin,
# each put a long wire and an ICGx1 ahead of its gated tree (run
# first-pass-3: 362 to 404 ps mean arrival by gate, 173 ps skew). They stand
# side by side in the third row above the core's south edge, centred on the
# clk pin, 0.216 um apart, with each gate's enable flop in the row above.
# ICGx8DC drives the trunk's first buffer.
set root_gate_clock clk
set root_gate_pattern ICG*
set root_gate_master ICGx8DC_ASAP7_75t_SL
set root_gate_row 2
set root_gate_gap 0.216

# Tree cells (clock document, Clock tree)
# SLVT buffers: at SS the LVT tree of first-pass-3 averaged 367 ps of
# insertion, and SLVT takes about 15% off each stage. Clock cells are about
# 2% of the cells, so their leakage counts little against the idle-power
# limit. A BUFx16f root drives each gated trunk's 16 branches.
set tree_root_buffer BUFx16f_ASAP7_75t_SL
set tree_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# Clusters of at most 16 sinks within 30 um keep each leaf's load near
# 12 fF; buffers every 60 um along the trunks replace the repeaters that
# repair_clock_nets added to some branches only, which left 7 to 12 stages
# on the ungated tree in first-pass-3. The builder keeps its buffers off the
# macros: a branch point inside the bank row was otherwise legalized into
# channel A's mouth, 100 um from its sinks. Dummy loads are off: with the
# slow and fast libraries both loaded, the builder finds no physical cell for
# the dummy it picks (CTS-0118).
set tree_options {-sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30
                  -distance_between_buffers 60 -balance_levels -obstruction_aware -dont_use_dummy_load}

# Long clock nets (first routed run)
# A clock net longer than 100 um still gets repeaters after the tree.
# Unrepaired, a 340 um net from a displaced branch buffer put 217 ps into
# one leaf at the fast corner on global-route parasitics in an earlier run.
set clock_net_max_length 100

# Leaf balancing (clock document, Clock tree)
# The builder balances each tree by its own geometry; the bank tree's leaves
# came out up to 90 ps apart (channel A early, east of bank 3 late). A leaf
# of clk more than 45 ps earlier than the latest at SS gets a BUFx2 in front
# of its leaf buffer, one a round, up to four rounds.
set leaf_balance_clock clk
set leaf_balance_window 45
set leaf_balance_buffer BUFx2_ASAP7_75t_L
set leaf_balance_rounds 4

# Macro clock pins (flow README, Clock tree)
# Pins that leave the clock nets before the tree is built: CLOCK pins of the
# macros, and the kit macros' clock pins by name. Each then gets a buffer
# twin of its nearest leaf buffer, so that the macros are clocked with the
# registers around them instead of on a tree of their own.
set macro_clock_pins {clk rclk wclk}
# The twin hangs one tree level above the leaf's input, so each macro is
# clocked about one stage ahead of its registers. The macros' inputs need
# about 50 ps of hold at FF: with the macros at the registers' level, 636
# macro input pins missed hold by up to 46 ps, and hold repair strung
# several delay cells on each. The paths into the macros had 475 ps of setup
# slack at SS, so the earlier clock costs nothing there, and the paths out
# of the macros gain it. Two levels up put the twins on the gated trees'
# root nets, whose long wires to the macros slowed each whole tree by about
# 40 ps.
set macro_clock_levels_up 1
# Tree buffers by the kit's name; a twin is named for its macro pin
set tree_buffer_pattern BUF*

# Port registers (specification limits of sign-off; first sign-off run)
# Sign-off allows each register at a port at most 50 ps from the clock's mean
# arrival; the first sign-off run had one output register of clk 68 ps early.
# Each register at a port of clk more than 30 ps early gets a BUFx2 in front
# of its clock pin, up to three in series; one more than 30 ps late is only
# reported, since no buffer makes a clock earlier.
set port_skew_clock clk
set port_skew_limit 30.0
set port_skew_buffer BUFx2_ASAP7_75t_L
set port_skew_rounds 3
set port_skew_input_ports {in_* scan_in*}
set port_skew_output_ports {out_* scan_out*}

# Hold repair (first routed run; clock document, Clock tree)
# Margin in ps after the tree and after global route. With the chains
# stitched by clock leaf, 2,476 shift paths inside a leaf had between 0 and
# 15 ps of hold slack at FF on placement parasitics, so the 15 ps margin of
# first-pass-3 put a delay cell on nearly every one of them. At 5 ps they
# need none; the ECO stage mends what the extracted parasitics then show.
set hold_margin_tree 5
set hold_margin_global_route 5
# The kit's delay buffers, which no other step picks, are freed for hold
# repair alone
set hold_delay_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}
