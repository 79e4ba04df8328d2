# Leaf balancing of the built clock tree
#
# Inside a leaf net the sinks' arrivals differ by a few ps; the skew lies
# between leaves. A leaf whose mean arrival at the slow corner lies more
# than the window below the latest leaf's gets a buffer in front of its leaf
# buffer, one a round. No buffer makes a late leaf earlier, so the latest
# leaf of the first round sets the ceiling, and a buffer that takes its leaf
# past the ceiling is taken out again.

# Leaf buffers of a clock and their sink pins: {instance {pin ...}}
proc clock_leaves {clock} {
  set leaves [dict create]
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
    dict lappend leaves [get_full_name $cell] $pin
  }
  return $leaves
}

proc leaf_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "clock balance: no clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [llength $pins]}]
}

# Undo the balancing buffer in front of a leaf: the leaf buffer's input goes
# back to the net that fed the balancing buffer, which is removed with its
# output net. insert_buffer appends a number to the name that it is given,
# so the buffer is found as the leaf input's driver.
proc remove_balance_buffer {leaf} {
  set block [ord::get_db_block]
  set leaf_input [[$block findInst $leaf] findITerm A]
  set buffer ""
  foreach iterm [[$leaf_input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match clock_balance_* [$buffer getName]]} {
    error "clock balance: no balancing buffer in front of $leaf"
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

proc balance_clock_leaves {clock window buffer_cell rounds} {
  set added 0
  set removed 0
  set ceiling ""
  # Leaves that went past the ceiling once are left as they are
  set settled [dict create]
  set last_round {}
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set leaves [clock_leaves $clock]
    if {[dict size $leaves] == 0} {
      error "clock balance: no leaf buffer of $clock"
    }
    set means [dict create]
    dict for {leaf pins} $leaves {
      dict set means $leaf [leaf_mean_arrival $pins]
    }

    # A buffer of the last round that took its leaf past the ceiling goes
    if {$ceiling ne ""} {
      set undone 0
      foreach leaf $last_round {
        if {[dict get $means $leaf] > $ceiling} {
          remove_balance_buffer $leaf
          dict set settled $leaf 1
          incr undone
        }
      }
      incr removed $undone
      if {$undone > 0} {
        estimate_parasitics -placement
        dict for {leaf pins} $leaves {
          dict set means $leaf [leaf_mean_arrival $pins]
        }
      }
    } else {
      set ceiling [tcl::mathfunc::max {*}[dict values $means]]
    }

    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set early {}
    dict for {leaf mean} $means {
      if {$mean < $ceiling - $window && ![dict exists $settled $leaf]} {
        lappend early $leaf
      }
    }
    puts [format "clock balance: round %d, %d leaves of %s from %.1f to %.1f ps, ceiling %.1f ps, %d early" \
      $round [dict size $leaves] $clock $earliest $latest $ceiling [llength $early]]
    if {[llength $early] == 0} {
      break
    }
    set last_round {}
    foreach leaf $early {
      set input [get_pins $leaf/A]
      set net [get_nets -of_objects $input]
      set box [[sta::sta_to_db_inst [get_cells $leaf]] getBBox]
      set x [expr {[$box xMin] / 1000.0}]
      set y [expr {[$box yMin] / 1000.0}]
      set name clock_balance_$added
      insert_buffer -buffer_cell $buffer_cell -net [get_full_name $net] \
        -load_pins [list [get_full_name $input]] -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
      lappend last_round $leaf
      incr added
    }
  }
  puts "clock balance: [expr {$added - $removed}] buffers on $clock ($added added, $removed taken out)"
}
