# Clock tree: root clock gates at the clock pin, the tree, and the macro
# clock pins on the register tree
#
# The repairs run in a session of their own (cts_repair.tcl): the macro
# pins' buffers are made in the database, and the timing graph of this
# session does not follow such edits. The scan chains are stitched after
# the tree (scan.tcl), in the order of its leaves.
source $::env(FLOW_LIB_DIR)/flow.tcl
source $::env(FLOW_BLOCK)/clock.tcl
source $::env(FLOW_LIB_DIR)/place_settings.tcl
source $::env(FLOW_LIB_DIR)/macro_clock.tcl
source $::env(FLOW_LIB_DIR)/clock_gates.tcl

read_db $out/4_place.odb
read_block_libraries
set_block_parasitics
read_sdc $::env(FLOW_SDC)
apply_place_settings

# Clock wires estimated on the block's clock layer
set_wire_rc -clock -layer $clock_wire_rc_layer

place_root_clock_gates $root_gate_clock $root_gate_master $root_gate_row $root_gate_gap

# Tree, with the macro clock pins off it while it is built. Only the tree's
# own cells are freed from the views that the repairs keep to.
set_dont_use [get_lib_cells $repair_dont_use_after_tree]
unset_dont_use [get_lib_cells $tree_buffers]
set detached [macro_clocks_detach $macro_clock_pins]
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers {*}$tree_options

# A clock net that still runs long gets repeaters
repair_clock_nets -max_wire_length $clock_net_max_length
set_dont_use [get_lib_cells $repair_dont_use_after_tree]

macro_clocks_attach $detached $macro_clock_levels_up

detailed_placement
global_connect
write_db $out/6_1_tree.odb
