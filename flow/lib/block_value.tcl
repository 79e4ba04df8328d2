# Prints one value of the block's set-up for a shell script:
# tclsh block_value.tcl SETUP.tcl NAME, where NAME is a variable or a
# procedure without arguments. Needs FLOW_HOME and FLOW_LIB as the stages do.
lassign $argv setup name
source $setup
if {[info exists $name]} {
  puts [set $name]
} elseif {[llength [info procs $name]]} {
  puts [$name]
} else {
  puts stderr "block value: $setup defines no $name"
  exit 1
}
