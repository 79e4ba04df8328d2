# Plain flops to scan flops; the chains are stitched after placement
#
# The plain flop and its scan twin both drive QN only, so the swap keeps the
# logic as it is. SE joins the scan enable port now. SI loops back to the
# flop's own QN until stitching gives it its chain neighbour. Flops that the
# pattern does not match have no scan twin and stay as they are.

# enable_port: scan enable port; swap_regexp: plain flop masters, with three
# groups (edge, drive, flavour); scan_master: format of the twin's name from
# those groups; kept_pattern: flops that are reported when kept
proc swap_scan_flops {enable_port swap_regexp scan_master kept_pattern} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set scan_enable_port [$block findBTerm $enable_port]
  if {$scan_enable_port eq "NULL"} {
    error "scan swap: the design has no $enable_port port"
  }
  set scan_enable [$scan_enable_port getNet]

  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp $swap_regexp $master_name -> edge drive flavour]} {
      if {[string match $kept_pattern $master_name]} {
        dict incr kept $master_name
      }
      continue
    }
    set twin [$db findMaster [format $scan_master $edge $drive $flavour]]

    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin $name]
    [$scan_inst findITerm CLK] connect $clock
    [$scan_inst findITerm D] connect $data
    [$scan_inst findITerm QN] connect $output
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect $output
    incr swapped
  }

  puts "scan swap: $swapped flops to their scan twins"
  dict for {master count} $kept {
    puts "scan swap: $count $master kept (no scan twin)"
  }
}
