# Procedures of the release 1.1 ECO: copying cones into the routed
# database, the dead-logic sweep, placement by logic, the scan chain, the
# clock hook-up and its wire check, and the traced chain list

namespace eval eco1 {}

proc eco1::db_names {names} {
  set out {}
  foreach name $names {
    lappend out [eco1_db_name $name]
  }
  return $out
}

proc eco1::matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# {instance master}, {PORT name} or {NONE -} for the driver of a net
proc eco1::driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list PORT [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
    }
  }
  return [list NONE -]
}

proc eco1::register_names {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[eco1::matches [[$inst getMaster] getName] {DFF* SDF*}]} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

# Name of a copied cell or net: the synthesized name with eco1_ before its
# last part, so that it meets no 1.0 name
proc eco1::copy_name {name} {
  set cut [string last / $name]
  if {$cut < 0} {
    return "eco1_$name"
  }
  return "[string range $name 0 $cut]eco1_[string range $name [expr {$cut + 1}] end]"
}

proc eco1::find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco1: no master $name"
  }
  return $master
}

# A new register: the scan twin of its synthesized flop, with a QN net of its own
proc eco1::new_register {block name master_name} {
  global scan_swap_regexp scan_swap_master
  if {![regexp $scan_swap_regexp $master_name -> edge drive flavour]} {
    error "eco1: $name is a $master_name, which has no scan twin"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco1: the 1.0 database already has $name"
  }
  set inst [odb::dbInst_create $block [eco1::find_master [format $scan_swap_master $edge $drive $flavour]] $name]
  set output [odb::dbNet_create $block "${name}_qn"]
  [$inst findITerm QN] connect $output
  return $inst
}

# Net of the 1.0 database for a net of the synthesis: a leaf's net, or the
# copy of a cone net (made on first use)
proc eco1::cone_net {block name leaves} {
  if {![dict exists $leaves $name]} {
    set copy [eco1::copy_name $name]
    set net [$block findNet $copy]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $copy]
    }
    return $net
  }
  set leaf [dict get $leaves $name]
  switch [lindex $leaf 0] {
    port {
      return [eco1::port_net $block [lindex $leaf 1]]
    }
    pin {
      set inst [$block findInst [lindex $leaf 1]]
      if {$inst eq "NULL"} {
        error "eco1: leaf register [lindex $leaf 1] is not in the 1.0 database"
      }
      set net [[$inst findITerm [lindex $leaf 2]] getNet]
    }
    net {
      set net [$block findNet [lindex $leaf 1]]
    }
    default {
      error "eco1: unread leaf $leaf"
    }
  }
  if {$net eq "NULL"} {
    error "eco1: leaf $name ($leaf) has no net in the 1.0 database"
  }
  return $net
}

# An input port's signal after a buffer: a logic cell on the port net itself
# fails sign-off's port-buffer rule. Where the port drives several buffers
# (in_valid drives a repair buffer and a synthesized one), the one with the
# fewest loads takes the new load. Hold repair may put a delay cell (HB*) on
# the port net too; it is a buffer, but the new load does not go behind its
# delay. A port that drives anything else stops the ECO.
proc eco1::port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco1: no port $port"
  }
  set best {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match HB* $master]} {
      continue
    }
    if {![string match BUF* $master]} {
      error "eco1: port $port drives [$inst getName], not a buffer"
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set loads [llength [[$output getNet] getITerms]]
      if {$best eq {} || [lindex $best 0] > $loads || ([lindex $best 0] == $loads && [lindex $best 1] > [$inst getName])} {
        set best [list $loads [$inst getName] [$output getNet]]
      }
    }
  }
  if {$best eq {}} {
    error "eco1: port $port drives no buffer"
  }
  return [lindex $best 2]
}

# The cones' cells, each under its copy name; returns counts and the leaves used
proc eco1::copy_cones {block cells leaves registers} {
  set nets_before [llength [$block getNets]]
  set used [dict create]
  dict for {name cell} $cells {
    lassign $cell master_name pins
    set inst [odb::dbInst_create $block [eco1::find_master $master_name] [eco1::copy_name $name]]
    foreach {pin net_name} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco1: $master_name has no pin $pin"
      }
      $iterm connect [eco1::cone_net $block $net_name $leaves]
      if {[dict exists $leaves $net_name]} {
        dict set used $net_name [dict get $leaves $net_name]
      }
    }
  }
  set report {}
  dict for {name leaf} $used {
    lappend report "$name <- $leaf"
  }
  return [dict create cells [dict size $cells] nets [expr {[llength [$block getNets]] - $nets_before}] \
    leaves $report]
}

# Cells left without a load behind a net, back through their inputs;
# returns the removed cells' names
proc eco1::sweep {block net exclude} {
  set removed {}
  set queue [list [$net getName]]
  while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      incr loads
    }
    if {$loads > 0} {
      continue
    }
    if {$driver ne "NULL" && ![eco1::matches [[$driver getMaster] getName] $exclude]} {
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
          lappend queue [$input getName]
        }
      }
      lappend removed [$driver getName]
      odb::dbInst_destroy $driver
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# Mean position of the placed pins and ports on an instance's nets
proc eco1::logic_centre {inst} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} {
        continue
      }
      lassign [$other getAvgXY] ok x y
      if {$ok} {
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2}]
      set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# New cells at the centre of their logic, cells that only see other new
# cells in later rounds; detailed placement legalizes them
proc eco1::place_by_logic {block names} {
  set waiting $names
  for {set round 0} {$round < 8 && [llength $waiting] > 0} {incr round} {
    set next {}
    foreach name $waiting {
      set inst [$block findInst $name]
      set centre [eco1::logic_centre $inst]
      if {$centre eq {}} {
        lappend next $name
        continue
      }
      lassign $centre x y
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
    }
    set waiting $next
  }
  if {[llength $waiting] > 0} {
    error "eco1: no placed neighbour for $waiting"
  }
}

# The 1.0 chain list: chain -> {clock flops}
proc eco1::read_chains {path} {
  set chains [dict create]
  set channel [open $path]
  set current -1
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "#" || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^chain (\d+) clock (\S+) length (\d+) inversions (\d+)$} $line -> chain clock length inversions]} {
      set current $chain
      dict set chains $chain [list $clock {}]
      continue
    }
    if {$current < 0} {
      error "eco1: unread line in $path: $line"
    }
    set entry [dict get $chains $current]
    dict set chains $current [list [lindex $entry 0] [concat [lindex $entry 1] [list $line]]]
  }
  close $channel
  if {[dict size $chains] == 0} {
    error "eco1: $path lists no chain"
  }
  return $chains
}

# Both new flops go, one after the other, after the chain flop nearest to
# them on a chain of the given clock, one on the given leaf if there is one. Two flops keep the chain's polarity
# (each SDFH inverts). The successor's SI takes the second flop's QN, and
# the old link from the predecessor, with its hold buffers, is swept.
proc eco1::insert_in_chain {block names clock leaf} {
  global eco1_sweep_exclude
  set chains [eco1::read_chains $::env(ECO1_CHAINS_IN)]
  set xs 0
  set ys 0
  foreach name $names {
    lassign [[$block findInst $name] getLocation] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set cx [expr {$xs / [llength $names]}]
  set cy [expr {$ys / [llength $names]}]

  set best {}
  set best_distance 0
  dict for {chain entry} $chains {
    lassign $entry chain_clock flops
    if {$chain_clock ne $clock} {
      continue
    }
    # The last flop stays last: its QN reaches scan_out
    for {set i 0} {$i < [llength $flops] - 1} {incr i} {
      set inst [$block findInst [lindex $flops $i]]
      if {$inst eq "NULL"} {
        error "eco1: chain flop [lindex $flops $i] is not in the database"
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      # A flop on the new flops' leaf comes first
      set clock_net [[$inst findITerm CLK] getNet]
      if {$clock_net eq "NULL" || [$clock_net getName] ne $leaf} {
        set distance [expr {$distance + 1000000000}]
      }
      if {$best eq {} || $distance < $best_distance} {
        set best [list $chain $i]
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    error "eco1: no chain of clock $clock"
  }
  lassign $best chain index
  set flops [lindex [dict get $chains $chain] 1]
  set after [$block findInst [lindex $flops $index]]
  set before [$block findInst [lindex $flops [expr {$index + 1}]]]

  set scan_enable [[$after findITerm SE] getNet]
  set previous [[$after findITerm QN] getNet]
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set old [[$before findITerm SI] getNet]
  [$before findITerm SI] disconnect
  [$before findITerm SI] connect $previous
  set swept [eco1::sweep $block $old $eco1_sweep_exclude]
  return [dict create chain $chain after [$after getName] before [$before getName] inserted $names \
    swept $swept]
}

# Clock nets that the clock port reaches through buffers and inverters alone
proc eco1::free_clock_nets {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco1: no clock port $port"
  }
  set free [dict create]
  set queue [list [$bterm getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $free [$net getName]]} {
      continue
    }
    dict set free [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $free
}

# A leaf of the tree: a clock net that drives no buffer or inverter
proc eco1::is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Each new register's leaf: the free-running leaf of the register sink
# nearest to it. The register moves beside that sink. Returns name ->
# {net sink distance_um}.
proc eco1::plan_clocks {block names port} {
  set free [eco1::free_clock_nets $block $port]
  set sinks {}
  dict for {net_name net} $free {
    if {![eco1::is_leaf $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[lsearch -exact $names [$inst getName]] >= 0} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK" && [eco1::matches [[$inst getMaster] getName] {DFF* SDF*}]} {
        lassign [$inst getLocation] x y
        lappend sinks [list $x $y $inst $net]
      }
    }
  }
  if {[llength $sinks] == 0} {
    error "eco1: the clock port $port reaches no register through buffers alone"
  }
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set plan [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] fx fy
    set best {}
    foreach sink $sinks {
      lassign $sink x y sink_inst net
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $x $y $sink_inst $net]
      }
    }
    lassign $best distance x y sink_inst net
    $inst setLocation [expr {$x + [[$sink_inst getMaster] getWidth]}] $y
    dict set plan $name [dict create net [$net getName] sink [$sink_inst getName] \
      distance [format %.2f [expr {double($distance) / $micron}]]]
  }
  return $plan
}

# The planned clock connections, inside the global router's incremental
# window; returns one line a register: name, leaf, sink, distance moved
proc eco1::hook_clocks {block plan} {
  set hooks {}
  dict for {name entry} $plan {
    set clock_pin [[$block findInst $name] findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} {
      error "eco1: $name already has a clock"
    }
    set net [$block findNet [dict get $entry net]]
    # The tree builder marks its nets dont_touch; the mark stays
    set mark [$net isDoNotTouch]
    $net setDoNotTouch 0
    $clock_pin connect $net
    $net setDoNotTouch $mark
    lappend hooks [list $name [dict get $entry net] [dict get $entry sink] [dict get $entry distance]]
  }
  return $hooks
}

proc eco1::without {names removed} {
  set out {}
  foreach name $names {
    if {[lsearch -exact $removed $name] < 0} {
      lappend out $name
    }
  }
  return $out
}

proc eco1::hooked_nets {hooks} {
  set nets {}
  foreach hook $hooks {
    if {[lsearch -exact $nets [lindex $hook 1]] < 0} {
      lappend nets [lindex $hook 1]
    }
  }
  return $nets
}

# Clock net name -> its wire's shapes, as text
proc eco1::clock_wire_shapes {block} {
  set shapes [dict create]
  foreach net [eco::clock_nets $block] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set shapes [$net getName] {}
      continue
    }
    set list {}
    foreach shape [eco::wire_shapes $wire] {
      lappend list [eco1::shape_text $shape]
    }
    dict set shapes [$net getName] [lsort -unique $list]
  }
  return $shapes
}

proc eco1::shape_text {shape} {
  if {[lindex $shape 0] eq "rect"} {
    lassign $shape kind layer x1 y1 x2 y2
    return "rect [$layer getName] $x1 $y1 $x2 $y2"
  }
  lassign $shape kind via x y
  return "via [$via getName] $x $y"
}

# Wire of every routed net: name -> size of its encoding
proc eco1::wire_record {block} {
  set record [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set record [$net getName] [$wire length]
    }
  }
  return $record
}

proc eco1::wires_changed {block record} {
  set changed {}
  dict for {name size} $record {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [[$net getWire] length] != $size} {
      lappend changed $name
    }
  }
  return $changed
}

# Length of a wire's segments in um
proc eco1::shapes_length {shapes} {
  set length 0
  foreach shape $shapes {
    if {[lindex $shape 0] eq "rect"} {
      lassign $shape kind layer x1 y1 x2 y2
      set length [expr {$length + max($x2 - $x1, $y2 - $y1)}]
    }
  }
  return [expr {$length / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# The hooked leaves, routed again, must have a wire; every other clock net
# is compared with its wire before the ECO shape for shape, and each change
# is listed with the shapes lost and gained and the wire length before and after
proc eco1::clock_wires_kept {block record hooked} {
  set now [eco1::clock_wire_shapes $block]
  set lines {}
  set failures {}
  set changed 0
  dict for {name old} $record {
    if {![dict exists $now $name]} {
      lappend failures "clock net $name is gone"
      continue
    }
    set new [dict get $now $name]
    if {[llength $new] == 0} {
      lappend failures "clock net $name has no wire"
      continue
    }
    set before [format %.2f [eco1::shapes_length [eco1::shapes_of $old]]]
    set after [format %.2f [eco1::shapes_length [eco1::shapes_of $new]]]
    if {[lsearch -exact $hooked $name] >= 0} {
      lappend lines "clock wire of $name (new flop): routed again, $before um before, $after um after"
    } elseif {$new ne $old} {
      set lost 0
      foreach shape $old {
        if {[lsearch -exact -sorted $new $shape] < 0} {
          incr lost
        }
      }
      set gained [expr {[llength $new] - [llength $old] + $lost}]
      lappend lines "clock wire of $name changed by the router: $lost shapes lost, $gained gained, $before um before, $after um after"
      incr changed
    }
  }
  lappend lines "clock nets: [dict size $record], wires changed outside the hooked leaves: $changed"
  return [dict create lines $lines failures [join $failures {, }]]
}

# Shape texts back to length terms: {rect LAYER x1 y1 x2 y2}
proc eco1::shapes_of {texts} {
  set shapes {}
  foreach text $texts {
    if {[lindex $text 0] eq "rect"} {
      lappend shapes $text
    }
  }
  return $shapes
}

# The next scan flop after a net, through buffers and delay cells, and the
# inverters passed; the scan-out port ends a chain
proc eco1::next_in_chain {net inversions_name} {
  upvar $inversions_name inversions
  set queue [list [list $net 0]]
  set found {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set flip [expr {[string match INV* $master] ? 1 : 0}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inverted + $flip}]]
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco1: [llength $found] scan successors after [$net getName]"
  }
  set inversions [expr {$inversions + [lindex $found 0 2]}]
  return [lindex $found 0]
}

# The chains as traced from each scan_in port, in the 1.0 list's format
proc eco1::write_chains {block path} {
  set old [eco1::read_chains $::env(ECO1_CHAINS_IN)]
  set channel [open $path w]
  puts $channel "# Scan chains of ocmulgee_sdfec 1.1, traced on the ECO database by eco/eco1_edit.tcl"
  puts $channel "# chain <i> clock <name> length <n> inversions <n>; then one flop a line, scan_in side first"
  dict for {chain entry} $old {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      error "eco1: no port scan_in\[$chain\]"
    }
    set inversions 0
    set flops {}
    set net [$port getNet]
    while 1 {
      set next [eco1::next_in_chain $net inversions]
      if {[lindex $next 0] eq "port"} {
        if {[lindex $next 1] ne "scan_out\[$chain\]"} {
          error "eco1: chain $chain ends at [lindex $next 1]"
        }
        break
      }
      set inst [lindex $next 1]
      lappend flops [$inst getName]
      # Each scan flop drives QN, so it inverts
      incr inversions
      set net [[$inst findITerm QN] getNet]
      if {[llength $flops] > 20000} {
        error "eco1: chain $chain does not end"
      }
    }
    puts $channel "chain $chain clock [lindex $entry 0] length [llength $flops] inversions $inversions"
    foreach flop $flops {
      puts $channel $flop
    }
  }
  close $channel
}

proc eco1::chain_summary {path} {
  set summary {}
  dict for {chain entry} [eco1::read_chains $path] {
    lappend summary "$chain:[llength [lindex $entry 1]]"
  }
  return [join $summary { }]
}
