# Global placement, timing-driven, around the macros and slice columns
source $::env(FLOW_LIB_DIR)/flow.tcl
source $::env(FLOW_LIB_DIR)/place_settings.tcl

read_db $out/3_slices.odb
read_block_libraries
set_block_parasitics
read_sdc $::env(FLOW_SDC)
apply_place_settings

global_placement -timing_driven -routability_driven -density $place_density

# Buffers that timing-driven placement added join the supplies
global_connect

write_db $out/4_1_global_place.odb
