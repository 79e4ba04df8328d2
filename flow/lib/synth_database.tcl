# Synthesized netlist into the first database, with its cell report
source $::env(FLOW_LIB_DIR)/flow.tcl

read_block_lefs
read_block_libraries

# The hierarchical netlist is linked flat; instance names keep the hierarchy
read_verilog $out/1_synth.v
link_design $block_top

set_block_parasitics

# Cells that drive nothing in the flat design go, repeatedly: a module output
# that the parent no longer reads is left undefined by synthesis, and its
# port buffer then reads a net without a driver. A net that is still read
# without a driver after the sweep stops the stage.
source $::env(FLOW_LIB_DIR)/dead_cells.tcl
remove_dead_cells $reports/1_synth_dead_cells.txt
check_driven_nets

report_cells_by_unit $reports/1_synth_cells_by_unit.txt
report_vt_share $reports/1_synth_vt_share.txt
write_db $out/1_synth.odb
