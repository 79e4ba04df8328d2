# Clock tree of release 1.2: the tree stage of release 1.0 (cts.tcl), whose
# leaf buffer the block's clock file names, then each macro clock twin on
# the block's twin master. macro_clocks_attach copies the master of the
# nearest leaf buffer; the release 1.0 twins were the tree's BUFx16f, and
# the macros' early clock that they give is the hold fix of the
# register-to-macro paths.
source $::env(FLOW_LIB_DIR)/cts.tcl

set block [ord::get_db_block]
set twin_master [[ord::get_db] findMaster $macro_clock_twin_master]
if {$twin_master eq "NULL"} {
  error "tree: no master $macro_clock_twin_master"
}
set twins 0
foreach inst [$block getInsts] {
  if {[string match macro_clk_* [$inst getName]] && [[$inst getMaster] getName] ne $macro_clock_twin_master} {
    $inst swapMaster $twin_master
    incr twins
  }
}
puts "tree: $twins macro clock twins on $macro_clock_twin_master"

detailed_placement
global_connect
write_db $out/6_1_tree.odb
