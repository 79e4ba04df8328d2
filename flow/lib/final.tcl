# Fill, final database, netlist, parasitics and the final timing reports
source $::env(FLOW_LIB_DIR)/flow.tcl
source $::env(FLOW_BLOCK)/clock.tcl
source $::env(FLOW_LIB_DIR)/post_cts_timing.tcl

# The ECO stage's database, or another stage's (FINAL_IN) where a release
# has more stages after it
read_db [expr {[info exists ::env(FINAL_IN)] && $::env(FINAL_IN) ne "" ? $::env(FINAL_IN) : "$out/7_3_eco.odb"}]
post_cts_timing

# Fill with the block's filler cells
filler_placement $fill_cells
# global_connect leaves the pins of a dont_touch instance alone, and release
# 1.2's clock leaf split marks its new buffers so (run lp-dev-7 left
# clock_leaf_split_0 on no supply net): such instances are freed for it and
# held again
set held_instances {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held_instances $inst
  }
}
global_connect
foreach inst $held_instances {
  $inst setDoNotTouch 1
}
# Every supply pin of a placed cell is on a net now
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  error "final: [llength $floating] supply pins on no net: [lrange $floating 0 9]"
}
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def
# The netlist leaves out the masters without logic pins
set no_logic_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $no_logic_master_patterns {
    if {[string match $pattern $master]} {
      lappend no_logic_masters $master
    }
  }
}
write_verilog -remove_cells [lsort -unique $no_logic_masters] $out/final.v

# Extracted parasitics, one SPEF for each corner's reading
define_process_corner -ext_model_index $extraction_model_index X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/final.spef
read_spef -corner slow $out/final.spef
read_spef -corner fast $out/final.spef

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/8_final_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $reports/8_final_hold_paths.txt
report_worst_slack -max -digits 1 > $reports/8_final_timing.txt
report_worst_slack -min -digits 1 >> $reports/8_final_timing.txt
report_tns -digits 1 >> $reports/8_final_timing.txt
report_clock_skew -digits 1 > $reports/8_final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_final_drv.txt
report_cells_by_unit $reports/8_final_cells_by_unit.txt
report_vt_share $reports/8_final_vt_share.txt
report_utilization $reports/8_final_utilization.txt
report_power -corner slow > $reports/8_final_power.txt
