# Leaf balancing by sink group (release 1.2 tree repair)
#
# The register clock pins of a clock are grouped by the tree buffer that
# drives them. A group whose mean arrival at the slow corner lies more than
# the window below the latest group's gets a buffer, one a round:
#  - in front of its driver when the driver drives only register clock pins
#    (a leaf buffer), as clock_balance.tcl does;
#  - between its driver and its pins alone when the driver also drives other
#    tree buffers. clock_balance.tcl put that buffer in front of such a
#    driver, which delayed the leaves below it as well: with BUFx4f leaves
#    three of them ended 33 ps past the ceiling (trial lp-tree-v1).
# The latest group of the first round sets the ceiling. After every round,
# including the last, a buffer that took its group past the ceiling is taken
# out again and the group is left as it is.
# Needs clock_balance.tcl (leaf_mean_arrival) and the block's clock file.

# Register clock pins of a clock by driving tree buffer: {instance {pin ...}}
proc clock_sink_groups {clock} {
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    if {![string match $::tree_buffer_pattern [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    # The macros' twins stay ahead of the registers on purpose
    if {[string match macro_clk_* [get_full_name $cell]]} {
      continue
    }
    dict lappend groups [get_full_name $cell] $pin
  }
  return $groups
}

# Whether a tree buffer's output reaches anything besides the given pins
proc drives_only {driver pins} {
  set names [dict create]
  foreach pin $pins {
    dict set names [get_full_name $pin] 1
  }
  set output [get_pins -of_objects [get_cells $driver] -filter "direction==output"]
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
    if {![dict exists $names [get_full_name $load]]} {
      return 0
    }
  }
  return 1
}

# Centre of a set of pins' instances, in um
proc pins_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [expr {$x + [$box xMin] / 1000.0}]
    set y [expr {$y + [$box yMin] / 1000.0}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# A buffer between a net and some of its loads; returns the buffer's name,
# found as the first load's new driver (insert_buffer appends a number)
proc insert_group_buffer {net load_pins location buffer_cell name} {
  insert_buffer -buffer_cell $buffer_cell -net [get_full_name $net] \
    -load_pins [lmap pin $load_pins {get_full_name $pin}] -location $location \
    -buffer_name $name -net_name ${name}_net
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $load_pins 0]] -filter "direction==output"]
  return [get_full_name [get_cells -of_objects $driver]]
}

# Undo one balancing buffer: its loads go back to its input net
proc remove_group_buffer {name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  if {$buffer eq "NULL" || ![string match clock_balance_* $name]} {
    error "clock balance: $name is no balancing buffer"
  }
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

# Mean arrival of each group, by the group's first pin's name
proc group_means {groups} {
  set means [dict create]
  dict for {driver pins} $groups {
    dict set means [get_full_name [lindex $pins 0]] [leaf_mean_arrival $pins]
  }
  return $means
}

proc balance_clock_sinks {clock window buffer_cell rounds} {
  set added 0
  set removed 0
  set ceiling ""
  # Groups, by their first pin, that went past the ceiling once stay as they are
  set settled [dict create]
  # Buffers of the last round: first pin -> buffer name
  set last_round [dict create]
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    estimate_parasitics -placement
    set groups [clock_sink_groups $clock]
    if {[dict size $groups] == 0} {
      error "clock balance: no leaf buffer of $clock"
    }
    set means [group_means $groups]
    if {$ceiling eq ""} {
      set ceiling [tcl::mathfunc::max {*}[dict values $means]]
    }

    # A buffer of the last round that took its group past the ceiling goes
    set undone 0
    dict for {key buffer} $last_round {
      if {[dict exists $means $key] && [dict get $means $key] > $ceiling} {
        remove_group_buffer $buffer
        dict set settled $key 1
        incr undone
      }
    }
    incr removed $undone
    if {$undone > 0} {
      estimate_parasitics -placement
      set groups [clock_sink_groups $clock]
      set means [group_means $groups]
    }

    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set early {}
    dict for {driver pins} $groups {
      set key [get_full_name [lindex $pins 0]]
      if {[dict get $means $key] < $ceiling - $window && ![dict exists $settled $key]} {
        lappend early $driver
      }
    }
    puts [format "clock balance: round %d, %d groups of %s from %.1f to %.1f ps, ceiling %.1f ps, %d early, %d undone" \
      $round [dict size $groups] $clock $earliest $latest $ceiling [llength $early] $undone]
    # The round after the last one only checks
    if {[llength $early] == 0 || $round > $rounds} {
      break
    }
    set last_round [dict create]
    foreach driver $early {
      set pins [dict get $groups $driver]
      set key [get_full_name [lindex $pins 0]]
      set name clock_balance_$added
      if {[drives_only $driver $pins]} {
        set input [get_pins $driver/A]
        set box [[sta::sta_to_db_inst [get_cells $driver]] getBBox]
        set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
        set buffer [insert_group_buffer [get_nets -of_objects $input] [list $input] $location $buffer_cell $name]
      } else {
        set output [get_pins -of_objects [get_cells $driver] -filter "direction==output"]
        set buffer [insert_group_buffer [get_nets -of_objects $output] $pins [pins_centre $pins] $buffer_cell $name]
      }
      dict set last_round $key $buffer
      incr added
    }
  }
  puts "clock balance: [expr {$added - $removed}] buffers on $clock ($added added, $removed taken out)"
}

# Leaf buffers by arrival: the tree comes from the builder with one master
# on every leaf; the latest group's mean arrival is the ceiling. Every leaf
# buffer that drives registers alone then takes the first (smallest) master
# of the list, and, one step a round, a leaf whose group's mean arrival is
# above the ceiling or whose output slew at the slow corner is over the
# limit takes the next one. Early leaves keep the small master, whose
# longer delay is balancing they no longer need from a buffer.
proc size_leaf_buffers {clock masters max_slew_ps rounds} {
  estimate_parasitics -placement
  set groups [clock_sink_groups $clock]
  set ceiling [tcl::mathfunc::max {*}[dict values [group_means $groups]]]
  set leaves {}
  dict for {driver pins} $groups {
    set master [get_property [get_lib_cells -of_objects [get_cells $driver]] name]
    if {[drives_only $driver $pins] && [lsearch -exact $masters $master] >= 0} {
      lappend leaves $driver
      replace_cell [get_cells $driver] [lindex [get_lib_cells */[lindex $masters 0]] 0]
    }
  }
  puts [format "clock leaves: %d leaf buffers of %s on %s, ceiling %.1f ps" \
    [llength $leaves] $clock [lindex $masters 0] $ceiling]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set groups [clock_sink_groups $clock]
    set steps 0
    foreach driver $leaves {
      set pins [dict get $groups $driver]
      set cell [get_cells $driver]
      set index [lsearch -exact $masters [get_property [get_lib_cells -of_objects $cell] name]]
      if {$index == [llength $masters] - 1} {
        continue
      }
      set slew [get_property [get_pins $driver/Y] slew_max]
      if {[leaf_mean_arrival $pins] <= $ceiling && $slew <= $max_slew_ps} {
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */[lindex $masters [expr {$index + 1}]]] 0]
      incr steps
    }
    puts "clock leaves: round $round, $steps leaf buffers a size up"
    if {$steps == 0} {
      break
    }
  }
  set counts [dict create]
  foreach driver $leaves {
    dict incr counts [get_property [get_lib_cells -of_objects [get_cells $driver]] name]
  }
  puts "clock leaves: $counts"
}
