# Set-up of ocmulgee_sdfec: libraries and corners, synthesis choices, cells
# that no tool may pick, layers, parasitics, placement density, repair
# margins, threads and clock period.
#
# Yosys (synthesis) and every OpenROAD stage source this file. It defines
# variables and procedures only; no tool command runs while it is read.

# A figure from the environment where make passes one, else its default
proc block_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set block_top ocmulgee_sdfec
set block_platform_dir $::env(FLOW_HOME)/platforms/asap7
# Run-time Liberty copies, unzipped by flow/lib/unpack_liberty.sh
set block_lib_dir $::env(FLOW_LIB)

# Clock period
# 1,000 ps: the stream clock of 1.0 GHz (specification, opening section).
# The SDC holds the same period; this one is the mapping target of ABC.
set clock_period_ps [block_env CLOCK_PERIOD_PS 1000]

# OpenROAD threads when make names none; results repeat for a fixed count
set flow_threads_default 8

# Libraries and corners
# Slow corner (SS) for setup and repair, fast corner (FF) for hold.
# FLOW_CORNERS names the corners that a session loads ("slow fast" for the
# stages; a hand-off script may load one corner alone).
set corner_kit_corners {slow SS fast FF}
set corners_default {slow fast}
# The flow reads the three flavours; synthesis maps onto fewer (below)
set library_vts {LVT RVT SLVT}
# Liberty groups of the kit, by flavour and kit corner, with the file dates
# of the kit's corner lists
set library_groups {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120
                    SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123}
# Eight macros of two kinds (architecture plan): four banks, four in-flight
# stores. Each has one typical Liberty view; the SDC derates it.
set macro_masters {fakeram_256x128 fakeregfile_64x64}
# The FF file of the RVT SIMPLE group holds a later library whose XOR and
# half-adder arcs differ from the other corners; the warnings are noise
set library_suppressed_messages {STA 1111}

# Physical views: technology, cells of three flavours, macros
set lef_tech asap7_tech_1x_201209.lef
set lef_cell_flavours {L R SL}
set lef_cell_pattern asap7sc7p5t_28_%s_1x_220121a.lef
set lef_macros {fakeram_256x128.lef fakeregfile_64x64.lef}

# Synthesis
# Flavours for mapping, LVT first: dfflibmap takes flops from the first.
# SLVT stays out of mapping: ABC took it for 36% of the cells, over the 25%
# limit (first synthesis, runs record of NLRP counts), and setup repair
# brings it in where a path needs it.
set synth_vts [block_env SYNTH_VT {LVT RVT}]
set synth_kit_corner SS
set synth_flop_vt LVT
set synth_flop_group SEQ_%s_%s_nldm_220123
# Cells that no mapper may pick: the kit's weak sizes, scan flops (the
# floorplan swaps them in), clock gates, and DFFHQx4, the one flop with Q
# and no scan twin, so that flops map to DFFHQN
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
# No adder map: the Kogge-Stone carry map and ABC beat FAx1 chains at 1 GHz
set synth_carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set synth_latch_map $block_platform_dir/yoSys/cells_latch_L.v
set synth_abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
# ABC's port model: a BUFx2 drives each input, each output carries 3.898 fF
set synth_abc_driver BUFx2_ASAP7_75t_L
set synth_abc_load 3.898
set synth_tie_high {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low {TIELOx1_ASAP7_75t_L L}
set synth_buffer {BUFx2_ASAP7_75t_L A Y}

# Cells that no repair may pick: the kit's weak sizes, clock gates and the
# flop without a scan twin
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}
# From the tree on, the database holds the LVT and RVT views only; the
# tree's cells and the repairs must not pick an SLVT cell
set repair_dont_use_after_tree {*_ASAP7_75t_SL}

# Layers
# Signals and clocks on M2 to M7; M8 and M9 carry power (floorplan document,
# Power grid). Global route takes 25% of M2 to M7's capacity off.
set signal_layers M2-M7
set clock_layers M4-M7
set global_route_adjustment {M2-M7 0.25}

# Parasitics
# The kit's layer and via RC, set once a design is loaded
set rc_script $block_platform_dir/setRC.tcl
# The kit gives M8 and M9 no resistance, which stops power analysis
# (PSM-0021); ohm per square from the extraction rules
set rc_layer_resistance {M8 8.4e-3 M9 8.9e-3}
# Clock wires run on M4 to M7; the kit's own clock estimate (51 ohm/um) is
# far above M5's 19 ohm/um, and would size the tree for wires it never gets
set clock_wire_rc_layer M5
# Extraction of the routed design: the kit's rules, one process corner
set extraction_rules $block_platform_dir/rcx_patterns.rules
set extraction_model_index 0

# Placement
# Target density a little above the 54% starting utilization (floorplan.tcl)
set place_density 0.62
# Every input port gets a buffer of its own at its pin, so that no port
# meets logic directly (five did in the first sign-off run)
set port_buffer_cell BUFx2_ASAP7_75t_L

# Repair
# Slew and capacitance margins in percent leave room for extracted
# parasitics: at 0 the first sign-off run found slews up to 0.37 ns against
# the 0.32 ns limit. Setup repair works on the worst 100% of the TNS.
set repair_slew_margin 20
set repair_cap_margin 20
set repair_tns_percent 100

# Routing
# Global route: congestion iterations; overflow stops the stage
set global_route_congestion_iterations 100
# Antenna repair after global route, and after detailed route where the
# router left antenna faults
set antenna_global_route {iterations 5 ratio_margin 20}
set antenna_detailed_route {iterations 3 ratio_margin 10}
set detailed_route_end_iteration 64

# Final stage: filler cells of every flavour, since a gap between two cells
# takes the flavour of its row's neighbours. No decap cells: placed after
# routing they can break spacing to the wires.
set fill_cells {}
foreach flavour {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
# Masters that the final netlist leaves out: no logic pins
set no_logic_master_patterns {FILLER* TAPCELL*}

# Reports
# Standard cells are CORE masters other than taps, fill and decap
set report_non_logic_patterns {TAPCELL* FILLER* DECAP*}
set report_tap_pattern TAPCELL*
# Flip-flops by the kit's cell names: plain, scan and asynchronous
set report_flop_regexp {^(DFF|SDF)}
# Threshold flavour by the master's suffix
set report_vt_regexp {_ASAP7_75t_(L|R|SL)$}
set report_vt_flavours {L R SL}
# A unit is the first level of the hierarchy, two levels inside the engines
set report_engine_units {u_row u_diag}

# GDS of the final DEF: the kit's cell layouts; the macros have no layout in
# the kit and stay empty cells
set gds_cell_files {}
foreach flavour {L R SL} {
  lappend gds_cell_files $block_platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
set gds_allow_empty fake.*

# Procedures that the OpenROAD stages call; Yosys never calls them

# Corners that a session loads: FLOW_CORNERS, else both
proc block_corners {} {
  set corners [block_env FLOW_CORNERS $::corners_default]
  foreach corner $corners {
    if {![dict exists $::corner_kit_corners $corner]} {
      error "setup: corner $corner is neither slow nor fast"
    }
  }
  return $corners
}

# Liberty file of one group, flavour and kit corner
proc block_liberty_file {group vt kit_corner} {
  return $::block_lib_dir/asap7sc7p5t_[format $group $vt $kit_corner].lib
}

# Liberty views of the corners in FLOW_CORNERS, every flavour and the macros
proc read_block_libraries {} {
  uplevel #0 [list source $::block_platform_dir/liberty_suppressions.tcl]
  suppress_message {*}$::library_suppressed_messages
  set corners [block_corners]
  define_corners {*}$corners
  foreach corner $corners {
    set kit_corner [dict get $::corner_kit_corners $corner]
    foreach vt $::library_vts {
      foreach group $::library_groups {
        read_liberty -corner $corner [block_liberty_file $group $vt $kit_corner]
      }
    }
    foreach macro $::macro_masters {
      read_liberty -corner $corner $::block_lib_dir/$macro.lib
    }
  }
}

# LEF paths: technology first, then cells and macros
proc block_lef_files {} {
  set lef_dir $::block_platform_dir/lef
  set files [list $lef_dir/$::lef_tech]
  foreach flavour $::lef_cell_flavours {
    lappend files $lef_dir/[format $::lef_cell_pattern $flavour]
  }
  foreach macro_lef $::lef_macros {
    lappend files $lef_dir/$macro_lef
  }
  return $files
}

proc read_block_lefs {} {
  foreach lef [block_lef_files] {
    read_lef $lef
  }
}

# Wire and via parasitics, set once a design is loaded
proc set_block_parasitics {} {
  uplevel #0 [list source $::rc_script]
  dict for {layer resistance} $::rc_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

