# Global route of the placed database for the density and congestion pictures
set out $::env(FLOW_OUT)
set scripts $::env(FLOW_SCRIPTS)
set reports $out/reports

read_db $out/4_place.odb
source $scripts/libraries.tcl
source $scripts/place_settings.tcl

# Same layers and adjustment as the place stage; the guides are kept here
global_route -verbose -allow_congestion
write_guides $out/4_place.guide

# The DEF written after global route carries the router's GCELLGRID
if {![file exists $out/4_place.def]} {
  write_def $out/4_place.def
}

# Pictures and figures
exec python3 $scripts/heatmaps.py --def $out/4_place.def --guides $out/4_place.guide \
  --lef-dir $::env(FLOW_HOME)/platforms/asap7/lef --reports $reports >@ stdout 2>@ stderr
