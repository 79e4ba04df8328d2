# Plain flops to the kit's scan flops; the chains are stitched after placement
#
# DFFHQN and SDFH both drive QN only, so the swap keeps the logic as it is.
# SE joins scan_en now. SI loops back to the flop's own QN until stitching
# gives it its chain neighbour. Flops with asynchronous set or reset have no
# scan twin in the kit and stay as they are.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive flavour]} {
    if {[string match DFF* $master_name]} {
      dict incr kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]

  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm QN] connect $output
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $output
  incr swapped
}

puts "scan swap: $swapped flops to SDFH/SDFL"
dict for {master count} $kept {
  puts "scan swap: $count $master kept (no scan twin)"
}
