# Detailed route on the block's layers along the global route's guides
source $::env(FLOW_LIB_DIR)/flow.tcl

read_db $out/7_1_global_route.odb
read_block_libraries
set_block_parasitics

set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $reports/7_2_route_drc.rpt -droute_end_iter $detailed_route_end_iteration -verbose 1

# Antenna faults left by the router are repaired with diodes and routed again
if {[check_antennas -report_file $reports/7_2_antennas.txt] > 0} {
  repair_antennas -iterations [dict get $antenna_detailed_route iterations] \
    -ratio_margin [dict get $antenna_detailed_route ratio_margin]
  detailed_route \
    -output_drc $reports/7_2_route_drc.rpt -droute_end_iter $detailed_route_end_iteration -verbose 1
  check_antennas -report_file $reports/7_2_antennas.txt
}
global_connect
write_db $out/7_route.odb
