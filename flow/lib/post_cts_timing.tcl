# Timing set-up of every stage after the tree: propagated clocks and the SDC
# read with the tree built, so that port budgets follow the tree
source $::env(FLOW_LIB_DIR)/place_settings.tcl

proc post_cts_timing {} {
  read_block_libraries
  set_block_parasitics
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  apply_place_settings
  # The database holds the views of the flavours that the tree left
  set_dont_use [get_lib_cells $::repair_dont_use_after_tree]
  set_wire_rc -clock -layer $::clock_wire_rc_layer
}

# Hold repair with the block's delay cells freed for it alone
proc repair_hold {margin} {
  unset_dont_use [get_lib_cells $::hold_delay_cells]
  repair_timing -hold -hold_margin $margin -repair_tns $::repair_tns_percent
  set_dont_use [get_lib_cells $::hold_delay_cells]
}
