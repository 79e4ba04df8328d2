# Global route, repair on its parasitics, antenna repair
source $::env(FLOW_LIB_DIR)/flow.tcl
source $::env(FLOW_BLOCK)/clock.tcl
source $::env(FLOW_LIB_DIR)/post_cts_timing.tcl

read_db $out/6_cts.odb
post_cts_timing

# Overflow stops the stage: detailed routing starts only from a clean route
global_route -congestion_iterations $global_route_congestion_iterations -verbose \
  -congestion_report_file $reports/7_1_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/7_1_timing_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/7_1_timing_before_repair.txt

# Repair on global-route parasitics; the changed nets are routed again
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -repair_tns $repair_tns_percent -skip_pin_swap
repair_hold $hold_margin_global_route
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_1_congestion_incremental.rpt

# The incremental route left no guides that the antenna check could read
# (ANT-0008) once the tree's balancing buffers and the hold repair had
# changed about 900 nets, so the whole block is routed again
global_route -congestion_iterations $global_route_congestion_iterations -congestion_report_file $reports/7_1_congestion.rpt

repair_antennas -iterations [dict get $antenna_global_route iterations] \
  -ratio_margin [dict get $antenna_global_route ratio_margin]
check_antennas -report_file $reports/7_1_antennas.txt
check_placement -verbose
global_connect
write_db $out/7_1_global_route.odb

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/7_1_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
  -digits 1 > $reports/7_1_hold_paths.txt
report_worst_slack -max -digits 1 > $reports/7_1_timing.txt
report_worst_slack -min -digits 1 >> $reports/7_1_timing.txt
report_tns -digits 1 >> $reports/7_1_timing.txt
report_utilization $reports/7_1_utilization.txt
