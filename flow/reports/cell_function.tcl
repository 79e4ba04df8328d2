# Cells by function, from the database's connectivity and the Liberty cells
# (the caller reads the database and the libraries first).
#
#   register     flip-flops and latches that are not clock gates
#   clock_gate   sequential cells that drive the clock network
#   clock_tree   buffers and inverters on the clock network
#   hold         the kit's delay cells (the flow frees them for hold repair alone)
#   port         other buffers and inverters that synthesis did not make, on
#                a net of a block pin or behind a delay cell on one
#   repair       other buffers that synthesis did not make
#   logic        every other standard cell, synthesis's own buffers and
#                inverters included
#   macro, tap, fill, decap   by LEF class (report_common.tcl, master_class)
#
# The clock network is found backwards from every clock pin of a register,
# a clock gate or a macro (a Liberty pin with the clock attribute): each
# driver that is a buffer, an inverter or a clock gate joins it, and so does
# the net at its input. Synthesis names its cells _N_ (Yosys); an ECO's copy
# of a synthesized cell keeps that ending. No flow step's cell name is read.
#
# Hold repair puts delay cells between an input pin and its port buffer, so
# the port nets run on through delay cells. The inverters that synthesis puts
# after a QN flop can drive an output pin; they stay logic.

# Master names of the kit's delay cells
set cell_function_delay_masters {HB*}

proc cell_function_is_delay {master_name} {
  global cell_function_delay_masters
  foreach pattern $cell_function_delay_masters {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

# Yosys names its cells _N_
proc cell_function_is_synthesized {inst} {
  return [regexp {_[0-9]+_$} [lindex [split [$inst getName] /] end]]
}

proc cell_function_lib_cell {master_name} {
  set lib_cells [get_lib_cells -quiet */$master_name]
  if {[llength $lib_cells] == 0} {
    return ""
  }
  return [lindex $lib_cells 0]
}

# Per master: is_buffer, is_inverter, is_sequential and the clock input pins
proc cell_function_master_facts {master} {
  global cell_function_masters
  set name [$master getName]
  if {[dict exists $cell_function_masters $name]} {
    return [dict get $cell_function_masters $name]
  }
  set lib_cell [cell_function_lib_cell $name]
  if {$lib_cell eq ""} {
    set facts [dict create known 0]
  } else {
    set clock_pins {}
    foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
      if {[get_property $lib_pin is_register_clock]} {
        lappend clock_pins [get_property $lib_pin name]
      }
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK" && [$mterm getName] ni $clock_pins} {
        lappend clock_pins [$mterm getName]
      }
    }
    set facts [dict create known 1 \
      buffer [get_property $lib_cell is_buffer] \
      inverter [get_property $lib_cell is_inverter] \
      sequential [$master isSequential] \
      clock_pins $clock_pins]
  }
  dict set cell_function_masters $name $facts
  return $facts
}

# Input terminals of an instance that carry signals
proc cell_function_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Drivers of a net among instance terminals
proc cell_function_net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  return $drivers
}

# Walk the clock network back from every clock pin; fills cell_function_clock
# with instance name -> clock_gate or clock_tree
proc cell_function_find_clock_network {block} {
  global cell_function_clock
  set cell_function_clock [dict create]
  set seen_nets [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    set facts [cell_function_master_facts [$inst getMaster]]
    if {![dict get $facts known]} {
      continue
    }
    foreach pin_name [dict get $facts clock_pins] {
      set iterm [$inst findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net_name [$net getName]
    if {[dict exists $seen_nets $net_name]} {
      continue
    }
    dict set seen_nets $net_name 1
    foreach driver [cell_function_net_drivers $net] {
      set facts [cell_function_master_facts [$driver getMaster]]
      if {![dict get $facts known]} {
        continue
      }
      if {[dict get $facts buffer] || [dict get $facts inverter]} {
        dict set cell_function_clock [$driver getName] clock_tree
        foreach iterm [cell_function_inputs $driver] {
          if {[$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
          }
        }
      } elseif {[dict get $facts sequential] && [llength [dict get $facts clock_pins]] > 0} {
        # A sequential cell whose output is a clock: a clock gate; its own
        # clock input continues the walk
        dict set cell_function_clock [$driver getName] clock_gate
        foreach pin_name [dict get $facts clock_pins] {
          set iterm [$driver findITerm $pin_name]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
          }
        }
      }
    }
  }
}

# Signal nets of the block pins and the nets beyond any delay cell on them;
# fills cell_function_port_nets with net name -> 1
proc cell_function_find_port_nets {block} {
  global cell_function_port_nets
  set cell_function_port_nets [dict create]
  set pending {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend pending $net
    }
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net_name [$net getName]
    if {[dict exists $cell_function_port_nets $net_name]} {
      continue
    }
    dict set cell_function_port_nets $net_name 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![cell_function_is_delay [[$inst getMaster] getName]]} {
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL"} {
          lappend pending $other_net
        }
      }
    }
  }
}

# Whether a terminal's net is a port net
proc cell_function_on_port_net {inst} {
  global cell_function_port_nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $cell_function_port_nets [$net getName]]} {
      return 1
    }
  }
  return 0
}

# Set up for one block; call before cell_function
proc cell_function_init {block} {
  global cell_function_masters
  set cell_function_masters [dict create]
  cell_function_find_clock_network $block
  cell_function_find_port_nets $block
}

# Function of one instance; "" when its master has no Liberty cell
proc cell_function {inst} {
  global cell_function_clock
  set master [$inst getMaster]
  set class [master_class $master]
  if {$class ne "standard"} {
    return $class
  }
  set facts [cell_function_master_facts $master]
  if {![dict get $facts known]} {
    return ""
  }
  set name [$inst getName]
  if {[dict exists $cell_function_clock $name]} {
    return [dict get $cell_function_clock $name]
  }
  if {[dict get $facts sequential]} {
    return register
  }
  if {![dict get $facts buffer] && ![dict get $facts inverter]} {
    return logic
  }
  if {[cell_function_is_delay [$master getName]]} {
    return hold
  }
  if {[cell_function_is_synthesized $inst]} {
    return logic
  }
  if {[cell_function_on_port_net $inst]} {
    return port
  }
  if {[dict get $facts buffer]} {
    return repair
  }
  return logic
}

# Level of each clock-network cell below the clock port: 1 for a cell that
# the port's net drives. Returns a dict instance name -> level.
proc cell_function_clock_levels {block port_name} {
  global cell_function_clock
  set levels [dict create]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "cell_function: no block pin $port_name"
  }
  set frontier [list [list [$bterm getNet] 1]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach entry $frontier {
      lassign $entry net level
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![dict exists $cell_function_clock $name] || [dict exists $levels $name]} {
          continue
        }
        dict set levels $name $level
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [list [$out getNet] [expr {$level + 1}]]
          }
        }
      }
    }
    set frontier $next
  }
  return $levels
}
