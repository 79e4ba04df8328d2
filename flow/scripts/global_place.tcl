# Global placement, timing-driven, around the macros and slice columns
set out $::env(FLOW_OUT)
set scripts $::env(FLOW_SCRIPTS)

read_db $out/3_slices.odb
source $scripts/libraries.tcl
source $scripts/parasitics.tcl
read_sdc $::env(FLOW_SDC)
source $scripts/place_settings.tcl

global_placement -timing_driven -routability_driven -density $place_density

# Buffers that timing-driven placement added join the supplies
global_connect

write_db $out/4_1_global_place.odb
