# ECO stage of ocmulgee_sdfec on the routed database: parasitics extracted
# as sign-off extracts them, repair of the hold, slew, capacitance and setup
# misses that remain, placement of the new and resized cells only, and
# routing of the nets that the repair touched. Repair leaves the clock nets
# and their cells alone.
#
# Two sessions, chosen by ECO_STEP:
#   extract  ECO_IN -> ECO_SPEF (no database is written after extraction)
#   repair   ECO_IN and ECO_SPEF -> ECO_OUT, report ECO_DIR/eco_report.txt
# Environment: the flow's, and ECO_STEP, ECO_IN, ECO_OUT, ECO_DIR, ECO_SPEF.
# The block's ECO file gives the settings.
source $::env(FLOW_LIB_DIR)/flow.tcl
source $::env(FLOW_BLOCK)/clock.tcl
source $::env(FLOW_BLOCK)/eco.tcl
source $::env(FLOW_LIB_DIR)/post_cts_timing.tcl
source $::env(FLOW_LIB_DIR)/eco_procedures.tcl

set eco_step $::env(ECO_STEP)
set eco_in $::env(ECO_IN)
set eco_dir $::env(ECO_DIR)
set eco_spef $::env(ECO_SPEF)
file mkdir $eco_dir

# Extraction session
if {$eco_step eq "extract"} {
  read_db $eco_in
  eco::extract_spef $eco_rules $eco_cut_ohms $eco_spef
  puts "eco: parasitics of $eco_in in $eco_spef"
  exit 0
}
if {$eco_step ne "repair"} {
  error "eco: ECO_STEP is $eco_step, not extract or repair"
}

# Repair session
set eco_out $::env(ECO_OUT)
set report_file $eco_dir/eco_report.txt
set drc_file $eco_dir/eco_route_drc.rpt
file delete -force $report_file $drc_file

read_db $eco_in
post_cts_timing
set block [ord::get_db_block]
eco::read_parasitics $eco_spef $eco_corners
set before [eco::figures $eco_setup_corner $eco_hold_corner]
puts [eco::format_figures before $before]

# Clock nets are left alone by repair; records of cells, nets and clock
# wires to compare against
set held [eco::hold_clock_nets $block]
set cells_before [eco::cell_snapshot $block]
set nets_before [eco::net_snapshot $block]
set clock_record [eco::clock_wires $block]
set unrouted_before [eco::unrouted_nets $block]

# Repair, in the order of the clock stage: slew and capacitance, setup, hold.
# The register and clock-gate cells (the block file's list) are barred from
# slew and setup repair, so that no cell on a clock net changes master: a
# master swapped back afterwards still marks its clock net for the global
# router, which then destroys the net's wire (a resized register did so on
# clknet_leaf_24_diag_clk in the first clean-checkout closure run). Marking
# those cells dont_touch instead stopped repair_design (RSZ-3006: no buffer
# before a dont_touch load). Hold repair runs with them free.
global_route -start_incremental
# A block file may rewire clock leaves first (its procedure eco_clock_leaves,
# which returns the clock nets that it changed and lines for the report):
# those nets lose their wires and are routed again with the touched nets,
# and leave the record of held clock wires
set clock_rewired {}
set clock_rewired_lines {}
if {[llength [info procs ::eco_clock_leaves]] > 0} {
  lassign [eco_clock_leaves $block] clock_rewired clock_rewired_lines
  foreach name $clock_rewired {
    dict unset clock_record $name
  }
}
set barred [eco::bar_cells $eco_register_cells]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -repair_tns $eco_repair_tns -skip_pin_swap
eco::free_cells $barred
unset_dont_use [get_lib_cells $eco_hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin -repair_tns $eco_repair_tns
set_dont_use [get_lib_cells $eco_hold_cells]
set restored [eco::restore_clock_cells $block $cells_before]

# Only new and resized cells move in legalisation
set changes [eco::changed_cells $block $cells_before]
set locked [eco::lock_cells $block [concat [dict get $changes added] [dict get $changes resized]]]
detailed_placement
eco::unlock_cells $locked
check_placement -verbose
set changes [eco::changed_cells $block $cells_before]

# Wires of the touched nets go, then the global router guides them again
set touched [eco::changed_nets $block $nets_before $changes]
set touched [lmap name $touched {expr {$name in $clock_rewired ? [continue] : $name}}]
set destroyed [eco::destroy_wires $block $touched]
foreach name $clock_rewired {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion.rpt

# The global router destroys the wires of the nets that it routes again; a
# clock net among them would be routed from its port afresh, which stopped
# an earlier ECO on DRT-0206. The stage stops before detailed routing then.
set clock_lost [eco::clock_wires_changed $block $clock_record]
if {[llength $clock_lost] > 0} {
  error "eco: global routing removed the wires of [llength $clock_lost] clock nets: [lrange $clock_lost 0 9]"
}
set to_route [eco::unrouted_nets $block]
puts "eco: [llength $touched] touched nets, $destroyed wires destroyed, [llength $to_route] nets to route"

# The router's first iteration sweeps the whole die whatever the change. It
# may still move a neighbour's wire, a clock wire among them, to clear a
# violation; the report counts the clock nets whose wires changed. Holding
# every other net as fixed shapes left violations against those shapes that
# no iteration cleared, and the router then crashed writing its access
# points back.
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $drc_file -droute_end_iter $eco_router_iterations -verbose 1
set antennas [check_antennas -report_file $eco_dir/eco_antennas.txt]
if {$antennas > 0} {
  repair_antennas -iterations 3 -ratio_margin 10
  detailed_route -output_drc $drc_file -droute_end_iter $eco_router_iterations -verbose 1
  set antennas [check_antennas -report_file $eco_dir/eco_antennas.txt]
}
set markers [eco::router_markers $drc_file]
set unrouted_after [eco::unrouted_nets $block]
set clock_moved [eco::clock_wires_changed $block $clock_record]
global_connect
write_db $eco_out

# Figures after the ECO, on parasitics extracted from the written database
eco::extract_spef $eco_rules $eco_cut_ohms $eco_dir/eco_after.spef
eco::read_parasitics $eco_dir/eco_after.spef $eco_corners
set after [eco::figures $eco_setup_corner $eco_hold_corner]

set lines {}
lappend lines "ECO report: $eco_in -> $eco_out"
lappend lines "parasitics: extracted with [file tail $eco_rules] and sign-off's cut resistances, read per corner"
lappend lines "setup at $eco_setup_corner, hold at $eco_hold_corner, slew and capacitance over both corners"
lappend lines [eco::format_figures before $before]
lappend lines [eco::format_figures after $after]
lappend lines "clock nets held: $held, register and clock-gate cells barred from slew and setup repair: [llength $barred]"
lappend lines "clock-net cells given their master back after hold repair: [llength $restored]"
foreach kind {added resized moved removed} {
  lappend lines "cells $kind: [llength [dict get $changes $kind]]"
}
lappend lines "nets touched: [llength $touched], wires destroyed: $destroyed, nets routed: [llength $to_route]"
lappend lines "nets unrouted before: [llength $unrouted_before], after: [llength $unrouted_after]"
lappend lines "clock nets: [dict size $clock_record], wires changed: [llength $clock_moved]"
if {[llength [info procs ::eco_clock_leaves]] > 0} {
  lappend lines "clock nets rewired by the block and routed again: [llength $clock_rewired]"
  lappend lines {*}$clock_rewired_lines
}
lappend lines "router markers: $markers, antenna violations: $antennas"

# The stage fails on a setup or hold miss, a router marker, an unrouted net
set failures {}
if {[dict get $after setup_ps] < 0} {
  lappend failures "setup miss"
}
if {[dict get $after hold_ps] < 0} {
  lappend failures "hold miss"
}
if {$markers > 0} {
  lappend failures "router markers"
}
if {[llength $unrouted_after] > 0} {
  lappend failures "unrouted nets: [lrange $unrouted_after 0 9]"
}
if {[llength $failures] == 0} {
  lappend lines "eco: PASS"
} else {
  lappend lines "eco: FAIL ([join $failures {, }])"
}
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $failures] > 0} {
  exit 1
}
