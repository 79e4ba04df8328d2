# Flavour stage of release 1.2, on the routed database ahead of the ECO
# stage: cells on the worst setup paths first go a flavour faster until
# setup at the setup corner meets the block's target, then cells of the
# block's functions go to the slower, lower-power flavour where setup and
# hold keep their targets (flavour_swap.tcl). No cell moves and no wire
# changes; the ECO stage then mends hold, slew and capacitance.
# With FLAVOUR_SWAP=0 the stage makes the setup step alone, with the
# block's hold guard: after the ECO stage, whose slew repair on the slower
# cells may take setup back under the target.
# Environment: the flow's, and FLAVOUR_IN, FLAVOUR_SPEF (extracted
# parasitics of FLAVOUR_IN; empty for placement estimates in a trial),
# FLAVOUR_OUT and FLAVOUR_REPORT.
source $::env(FLOW_LIB_DIR)/flow.tcl
source $::env(FLOW_BLOCK)/clock.tcl
source $::env(FLOW_BLOCK)/eco.tcl
source $::env(FLOW_BLOCK)/power.tcl
source $::env(FLOW_LIB_DIR)/post_cts_timing.tcl
source $::env(FLOW_LIB_DIR)/eco_procedures.tcl
source $::env(FLOW_LIB_DIR)/flavour_swap.tcl
source $::env(FLOW_LIB_DIR)/../reports/report_common.tcl
source $::env(FLOW_LIB_DIR)/../reports/cell_function.tcl

set flavour_in $::env(FLAVOUR_IN)
set flavour_spef $::env(FLAVOUR_SPEF)
set flavour_out $::env(FLAVOUR_OUT)
set report_file $::env(FLAVOUR_REPORT)
file delete -force $report_file

read_db $flavour_in
post_cts_timing
set block [ord::get_db_block]
if {$flavour_spef ne ""} {
  eco::read_parasitics $flavour_spef $eco_corners
  set parasitics "extracted, $flavour_spef"
} else {
  estimate_parasitics -placement
  set ::flavour_estimate 1
  set parasitics "placement estimate (trial)"
}
cell_function_init $block

proc flavour_counts {block} {
  set counts [dict create]
  foreach inst [$block getInsts] {
    set function [cell_function $inst]
    if {$function in {macro tap fill decap}} {
      continue
    }
    regexp {_([A-Z]+)$} [[$inst getMaster] getName] -> flavour
    dict incr counts "$function $flavour"
  }
  return $counts
}

set counts_before [flavour_counts $block]
set before [eco::figures $eco_setup_corner $eco_hold_corner]
set swap_rounds [expr {[info exists ::env(FLAVOUR_SWAP)] && $::env(FLAVOUR_SWAP) eq "0" ? {} : $flavour_thresholds}]
set hold_guard [expr {[llength $swap_rounds] == 0 ? $flavour_speed_hold_guard : ""}]
set sped [flavour::speed_up $block $flavour_functions $flavour_speed_order $eco_setup_corner \
  $flavour_setup_target $flavour_speed_passes $hold_guard]
set after_speed [eco::figures $eco_setup_corner $eco_hold_corner]
set result [flavour::swap $block $flavour_functions $flavour_from $flavour_to $swap_rounds \
  $eco_setup_corner $flavour_setup_target $eco_hold_corner $flavour_hold_target [dict keys $sped]]
set after [eco::figures $eco_setup_corner $eco_hold_corner]
# Clock trim, ahead of the ECO stage only (the block's power file): leaf
# buffers change flavour by their registers' arrival. Its setup and hold
# changes are the ECO stage's to mend, and the setup step after it.
set trim ""
if {[llength $swap_rounds] > 0 && [info exists flavour_clock_trim]} {
  source $::env(FLOW_LIB_DIR)/clock_balance.tcl
  source $::env(FLOW_LIB_DIR)/clock_trim.tcl
  set trim [clock_trim::trim {*}$flavour_clock_trim]
  set after_trim [eco::figures $eco_setup_corner $eco_hold_corner]
}
set counts_after [flavour_counts $block]

write_db $flavour_out

set lines {}
lappend lines "Flavour swap: $flavour_in -> $flavour_out"
lappend lines "parasitics: $parasitics"
lappend lines "cells of functions {$flavour_functions} from flavour $flavour_from to $flavour_to"
lappend lines "targets: setup at least $flavour_setup_target ps at $eco_setup_corner, hold at least $flavour_hold_target ps at $eco_hold_corner"
lappend lines [eco::format_figures before $before]
lappend lines "speed-up: [dict size $sped] cells on the worst paths a flavour faster ([join $flavour_speed_order { to }])[expr {$hold_guard ne {} ? ", cells under $hold_guard ps of hold slack left" : {}}]"
if {[llength $swap_rounds] == 0} {
  lappend lines "swap: not run (FLAVOUR_SWAP=0)"
}
lappend lines [eco::format_figures sped $after_speed]
lappend lines [eco::format_figures after $after]
lappend lines "candidates: [dict get $result candidates], swapped: [dict size [dict get $result swapped]], taken back: [dict get $result reverted]"
lappend lines "rounds (threshold ps, tried, taken back, setup ps, hold ps):"
foreach round [dict get $result rounds] {
  lappend lines [format "  %5.0f %7d %6d %8.1f %8.1f" {*}$round]
}
if {$trim ne ""} {
  lassign $trim trim_moves trim_rounds
  lassign $flavour_clock_trim trim_clock trim_order trim_early trim_late
  lappend lines "clock trim of $trim_clock: leaves more than $trim_late ps over the registers' mean at $eco_setup_corner a flavour faster, more than $trim_early ps under it a flavour slower ([join $trim_order { to }])"
  lappend lines "rounds (round, registers' min, mean, max ps, leaves faster, slower):"
  foreach round $trim_rounds {
    lappend lines [format "  %2d %8.1f %8.1f %8.1f %6d %6d" {*}$round]
  }
  dict for {leaf change} $trim_moves {
    lappend lines "  $leaf: [join $change { to }]"
  }
  lappend lines [eco::format_figures trimmed $after_trim]
}
lappend lines "cells by function and flavour, before and after:"
foreach key [lsort [dict keys [dict merge $counts_before $counts_after]]] {
  set old [expr {[dict exists $counts_before $key] ? [dict get $counts_before $key] : 0}]
  set new [expr {[dict exists $counts_after $key] ? [dict get $counts_after $key] : 0}]
  lappend lines [format "  %-16s %8d %8d" $key $old $new]
}
set failures {}
# The stage fails when it leaves setup or hold worse than it found them
# and under the target
if {[dict get $after setup_ps] < min($flavour_setup_target, [dict get $before setup_ps])} {
  lappend failures "setup [dict get $after setup_ps] ps under the target and under what the stage found"
}
if {[dict get $after setup_ps] < $flavour_setup_target} {
  lappend lines "note: setup [dict get $after setup_ps] ps is under the target of $flavour_setup_target ps"
}
if {[dict get $after hold_ps] < [expr {min($flavour_hold_target, [dict get $before hold_ps])}]} {
  lappend failures "hold [dict get $after hold_ps] ps under the target and under the ECO's"
}
if {[llength $failures] == 0} {
  lappend lines "flavour: PASS"
} else {
  lappend lines "flavour: FAIL ([join $failures {, }])"
}
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $failures] > 0} {
  exit 1
}
