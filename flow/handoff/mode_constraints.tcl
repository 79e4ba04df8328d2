# One mode's constraints as the timer holds them on the routed block, and the
# mean clock arrival at the registers that the port budgets count from.
#
# The mode's SDC resolves its budgets against this layout (the scan ports'
# domains, the register nearest the mean arrival). write_sdc writes them out
# port by port; integrator_sdc.py keeps what an integrator reads.
source [file join [file dirname [info script]] handoff_common.tcl]

set view constraints
set mode [handoff_env $view HANDOFF_MODE]
set setup_path [handoff_input $view FLOW_SETUP]
set sdc_path [handoff_input $view HANDOFF_SDC]
set spef_path [handoff_input $view HANDOFF_SPEF]
set written_path [handoff_env $view HANDOFF_WRITTEN_SDC]
set arrival_path [handoff_env $view HANDOFF_ARRIVAL]
file mkdir [file dirname $written_path] [file dirname $arrival_path]

handoff_read_db $view HANDOFF_ODB
source $setup_path
read_block_libraries
set_block_parasitics
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  handoff_fail $view "the libraries' time unit is not 1 ps"
}

set ::clock_tree_built 1
read_sdc $sdc_path
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $written_path

# Mean arrival of each clock at its registers, at each corner loaded, with
# the extracted parasitics
set corners [sta::scenes]
foreach corner $corners {
  read_spef -corner $corner $spef_path
}
set channel [open $arrival_path.new w]
puts $channel "# mode $mode: mean clock arrival at the registers, ps after the clock port"
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner $corners {
    puts $channel [format "arrival %s %s %.1f" $name $corner [mean_clock_arrival $name $corner]]
  }
}
close $channel
file rename -force $arrival_path.new $arrival_path
puts "handoff $view: $mode constraints in $written_path, arrivals in $arrival_path"
