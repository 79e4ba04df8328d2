# Tree repair of release 1.2: release 1.0's (cts_repair.tcl) with the leaves
# balanced by sink group (clock_balance_sinks.tcl), then setup repair at SS
# and hold repair at SS and FF, with the tree and the scan chains built
source $::env(FLOW_LIB_DIR)/flow.tcl
source $::env(FLOW_BLOCK)/clock.tcl
source $::env(FLOW_LIB_DIR)/post_cts_timing.tcl
source $::env(FLOW_LIB_DIR)/port_skew.tcl
source $::env(FLOW_LIB_DIR)/clock_balance.tcl
source $::env(FLOW_LIB_DIR)/clock_balance_sinks.tcl

read_db $out/5_scan.odb
post_cts_timing

estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/6_cts_skew_before_repair.txt
report_worst_slack -max -digits 1 > $reports/6_cts_timing_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/6_cts_timing_before_repair.txt

# Leaf buffers sized by load, sink groups of the clock balanced, then the registers at the ports near the
# clock's mean arrival, ahead of the repairs
size_leaf_buffers $leaf_balance_clock $tree_leaf_sizes $tree_leaf_max_slew $tree_leaf_size_rounds
balance_clock_sinks $leaf_balance_clock $leaf_balance_window $leaf_balance_buffer $leaf_balance_rounds
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/6_cts_skew_balanced.txt

balance_port_registers
estimate_parasitics -placement

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -repair_tns $repair_tns_percent -skip_pin_swap

# Hold repair may use the kit's delay buffers, which no other step picks
repair_hold $hold_margin_tree

detailed_placement
check_placement -verbose
global_connect
write_db $out/6_cts.odb

# Reports
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/6_cts_skew.txt
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/6_cts_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
  -digits 1 > $reports/6_cts_hold_paths.txt
report_worst_slack -max -digits 1 > $reports/6_cts_timing.txt
report_worst_slack -min -digits 1 >> $reports/6_cts_timing.txt
report_tns -digits 1 >> $reports/6_cts_timing.txt
report_cells_by_unit $reports/6_cts_cells_by_unit.txt
report_vt_share $reports/6_cts_vt_share.txt
report_utilization $reports/6_cts_utilization.txt
