# Scan chains on the built clock tree, and the scanned netlist for the flush test
source $::env(FLOW_LIB_DIR)/flow.tcl
source $::env(FLOW_BLOCK)/floorplan.tcl
source $::env(FLOW_LIB_DIR)/scan_stitch.tcl

read_db $out/6_1_tree.odb
read_block_libraries
stitch_scan_chains

# The port buffers join the supplies
global_connect

write_db $out/5_scan.odb
write_verilog $out/5_scan.v
