# Repair at the slow corner, detailed placement, and the placement reports
source $::env(FLOW_LIB_DIR)/flow.tcl
source $::env(FLOW_LIB_DIR)/place_settings.tcl

read_db $out/4_1_global_place.odb
read_block_libraries
set_block_parasitics
read_sdc $::env(FLOW_SDC)
apply_place_settings

# Every input port gets a buffer of its own at its pin
buffer_ports -inputs -buffer_cell $port_buffer_cell

# Electrical repair, then setup repair with the SDC's derates, at the
# block's margins
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -repair_tns $repair_tns_percent

# The channel keep-outs steer global placement only. Detailed placement
# treats a partial blockage as a search obstacle and takes minutes over
# them, so they go before legalization.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

detailed_placement
optimize_mirroring
check_placement -verbose

# Repair buffers join the supplies
global_connect
write_db $out/4_place.odb

# Timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/4_place_setup_paths.txt
report_checks -path_delay max -corner slow -format end -group_path_count 10 > $reports/4_place_setup_endpoints.txt
report_worst_slack -max -digits 1 > $reports/4_place_timing.txt
report_tns -digits 1 >> $reports/4_place_timing.txt

# Cells, flavours and utilization
report_cells_by_unit $reports/4_place_cells_by_unit.txt
report_vt_share $reports/4_place_vt_share.txt
report_utilization $reports/4_place_utilization.txt

# Congestion: a global route judges the placement; its guides are not kept
global_route -verbose -allow_congestion -congestion_report_file $reports/4_place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/4_place_timing_global_route.txt
report_tns -digits 1 >> $reports/4_place_timing_global_route.txt

# Picture of the placed layout
write_def $out/4_place.def
exec klayout -zz -r $::env(FLOW_LIB_DIR)/layout_image.py -rd input=$out/4_place.def \
  -rd lefs=[join [block_lef_files] ,] -rd png=$reports/4_place.png
