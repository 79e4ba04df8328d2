# Liberty timing model of the routed block at one corner.
#
# The session loads one corner only: with two corners loaded, the fast model
# takes the slow corner's clock-to-output and hides hold misses at the top.
# The SDC given here has no set_driving_cell: write_timing_model keeps a
# driving cell in every arc (about 25 ps on the clock port), while the top
# times its own drivers. It moves port delays, loads and derates aside itself.
source [file join [file dirname [info script]] handoff_common.tcl]

set view timing_model
set corner [handoff_env $view FLOW_CORNERS]
if {[llength $corner] != 1} {
  handoff_fail $view "FLOW_CORNERS must name one corner, not '$corner'"
}
set setup_path [handoff_input $view FLOW_SETUP]
set sdc_path [handoff_input $view HANDOFF_SDC]
set spef_path [handoff_input $view HANDOFF_SPEF]
set library_name [handoff_env $view HANDOFF_LIBRARY]
set lib_path [handoff_env $view HANDOFF_LIB]
file mkdir [file dirname $lib_path]

handoff_read_db $view HANDOFF_ODB
source $setup_path
read_block_libraries
set_block_parasitics
if {[llength [sta::scenes]] != 1} {
  handoff_fail $view "the setup loaded [llength [sta::scenes]] corners, not one"
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  handoff_fail $view "the libraries' time unit is not 1 ps"
}

# The SDC with the tree built, propagated clocks, the extracted parasitics
# last (a port load set after the SPEF is timed wrongly)
set ::clock_tree_built 1
read_sdc $sdc_path
set_propagated_clock [all_clocks]
read_spef $spef_path

# The model counts from the clock port; no source latency lies beyond it
set_clock_latency -source 0 [all_clocks]

set block [ord::get_db_block]
write_timing_model -library_name $library_name -cell_name [$block getName] $lib_path.new
if {![file isfile $lib_path.new] || [file size $lib_path.new] == 0} {
  handoff_fail $view "write_timing_model wrote nothing"
}
file rename -force $lib_path.new $lib_path
puts "handoff $view: $corner model in $lib_path"
