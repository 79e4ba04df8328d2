# Global route of the placed database for the density and congestion pictures
source $::env(FLOW_LIB_DIR)/flow.tcl
source $::env(FLOW_LIB_DIR)/place_settings.tcl

read_db $out/4_place.odb
read_block_libraries
apply_place_settings

# Same layers and adjustment as the place stage; the guides are kept here
global_route -verbose -allow_congestion
write_guides $out/4_place.guide

# The DEF written after global route carries the router's GCELLGRID
if {![file exists $out/4_place.def]} {
  write_def $out/4_place.def
}

# Pictures and figures
exec python3 $::env(FLOW_LIB_DIR)/heatmaps.py --def $out/4_place.def --guides $out/4_place.guide \
  --lef-dir $block_platform_dir/lef --reports $reports >@ stdout 2>@ stderr
