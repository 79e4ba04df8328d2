# Root clock gates beside a clock pin

# The other cells of a gate's wrapper (its enable flop and test-enable OR)
# go to the row above the gate, where detailed placement legalizes them
proc move_gate_neighbours {gate x y} {
  set name [$gate getName]
  set prefix [string range $name 0 [string last / $name]]
  if {$prefix eq ""} {
    return
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ne $gate && [string first $prefix [$inst getName]] == 0} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}

# Every ICG whose clock input is on the net of clock port $port moves to one
# row of the core near the pin, $row rows above the core's edge, side by side
# with $gap um between them, centred on the pin, fixed there, and takes the
# master $master.
proc place_root_clock_gates {port master row gap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "clock gates: no port $port"
  }
  set gates {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match $::root_gate_pattern [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] == 0} {
    error "clock gates: no clock gate on $port"
  }
  set gates [lsort -command compare_instance_names $gates]
  set new_master [[ord::get_db] findMaster $master]
  if {$new_master eq "NULL"} {
    error "clock gates: no master $master"
  }

  set pin_x [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_x xMin] + [$pin_x xMax]) / 2}]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set gap_dbu [expr {round($gap * $dbu)}]
  set total [expr {[llength $gates] * ([$new_master getWidth] + $gap_dbu) - $gap_dbu}]
  set x [expr {$pin_x - $total / 2}]
  set y [expr {[[$block getCoreArea] yMin] + $row * $row_height}]
  set orient ""
  foreach core_row [$block getRows] {
    if {[lindex [$core_row getOrigin] 1] == $y} {
      set orient [$core_row getOrient]
    }
  }
  if {$orient eq ""} {
    error "clock gates: no row at y [expr {$y / double($dbu)}] um"
  }
  foreach gate $gates {
    $gate swapMaster $new_master
    $gate setOrient $orient
    $gate setLocation [expr {($x / $site) * $site}] $y
    $gate setPlacementStatus FIRM
    puts "clock gates: [$gate getName] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
    move_gate_neighbours $gate $x [expr {$y + $row_height}]
    set x [expr {$x + [$new_master getWidth] + $gap_dbu}]
  }
  detailed_placement
}

proc compare_instance_names {a b} {
  return [string compare [$a getName] [$b getName]]
}
