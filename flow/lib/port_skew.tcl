# Registers at the ports near their clock's mean arrival
#
# Sign-off times each stream port against the mean clock arrival at the
# registers. Each register at a port of the block's port clock that is more
# than the block's limit early gets a buffer in front of its clock pin, one a
# round; one that is more than the limit late is only reported, since no
# buffer makes a clock earlier. The figures are in the block's clock file.

# Clock pins of the port clock's registers that a stream or scan port reaches directly
proc port_register_clock_pins {} {
  set registers [all_registers -clock $::port_skew_clock -cells]
  set names {}
  foreach cell $registers {
    dict set names [get_full_name $cell] 1
  }
  set found {}
  foreach port [get_ports $::port_skew_input_ports] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $names $cell]} {
        dict set found $cell 1
      }
    }
  }
  foreach port [get_ports $::port_skew_output_ports] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $names $cell]} {
        dict set found $cell 1
      }
    }
  }
  set pins {}
  foreach cell [dict keys $found] {
    lappend pins [get_pins $cell/CLK]
  }
  if {[llength $pins] == 0} {
    error "port skew: no register at a port of $::port_skew_clock"
  }
  return $pins
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "port skew: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc clk_mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $::port_skew_clock -clock_pins] {
    set total [expr {$total + [late_arrival $pin]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc balance_port_registers {} {
  global port_skew_limit port_skew_buffer port_skew_rounds
  set pins [port_register_clock_pins]
  set added 0
  for {set round 1} {$round <= $port_skew_rounds} {incr round} {
    # The edits of the last round leave their nets without parasitics, which
    # would read every other sink of those nets as early
    estimate_parasitics -placement
    set mean [clk_mean_arrival]
    set early {}
    set late 0
    foreach pin $pins {
      set offset [expr {[late_arrival $pin] - $mean}]
      if {$offset < -$port_skew_limit} {
        lappend early $pin
      } elseif {$offset > $port_skew_limit} {
        incr late
      }
    }
    puts [format "port skew: round %d, mean %.1f ps, %d of %d port registers early, %d late" \
      $round $mean [llength $early] [llength $pins] $late]
    if {[llength $early] == 0} {
      break
    }
    foreach pin $early {
      set net [get_nets -of_objects $pin]
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      set x [expr {[$box xMin] / 1000.0}]
      set y [expr {[$box yMin] / 1000.0}]
      insert_buffer -buffer_cell $port_skew_buffer -net [get_full_name $net] \
        -load_pins [list [get_full_name $pin]] -location [list $x $y] \
        -buffer_name port_skew_$added -net_name port_skew_${added}_net
      incr added
    }
  }
  puts "port skew: $added clock buffers added"
}
