# Macro clock pins: off the tree builder, then on the register tree
#
# The tree builder would put the eight macros on a tree of their own and
# balance it coarsely against the registers. Instead their clock pins leave
# the clock nets before the tree is built, and each then gets a buffer of its
# own beside the leaf buffer of its clock that lies nearest the pin, driven
# from the same net. The macro is then clocked at the same level as the
# registers around it.

# {instance pin net} of every macro clock pin, disconnected
# pin_names: macro pins taken as clock pins besides those of type CLOCK
proc macro_clocks_detach {pin_names} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni $pin_names} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "macro clock: [$inst getName]/[[$iterm getMTerm] getName] has no net"
      }
      lappend detached [list $inst [[$iterm getMTerm] getName] $net]
      $iterm disconnect
    }
  }
  if {[llength $detached] == 0} {
    error "macro clock: no macro clock pin found"
  }
  puts "macro clock: [llength $detached] macro clock pins detached"
  return $detached
}

# Buffers of the tree below a net whose output nets drive registers
proc leaf_buffers {net} {
  set leaves {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isClocked]} {
          continue
        }
        set inst [$iterm getInst]
        if {![string match $::tree_buffer_pattern [[$inst getMaster] getName]] || [string match macro_clk_* [$inst getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        set drives_sink 0
        foreach load [$output getITerms] {
          if {[$load isInputSignal] && ![string match $::tree_buffer_pattern [[[$load getInst] getMaster] getName]]} {
            set drives_sink 1
          }
        }
        if {$drives_sink} {
          lappend leaves $inst
        }
        lappend next $output
      }
    }
    set frontier $next
  }
  return $leaves
}

proc pin_centre {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net $levels tree buffers above a net, or the highest one below that
proc tree_net_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match $::tree_buffer_pattern [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Each pin gets a buffer twin of its nearest leaf buffer, placed at the pin,
# driven from the net $levels tree buffers above the leaf's own input, so
# that the macro is clocked that many stages ahead of the registers around it
proc macro_clocks_attach {detached levels} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach entry $detached {
    lassign $entry inst pin net
    lassign [pin_centre $inst $pin] pin_x pin_y
    set leaves [leaf_buffers $net]
    set name "macro_clk_[string map {/ _ . _} [$inst getName]]_$pin"
    if {[llength $leaves] == 0} {
      # No tree below the net: the pin goes back on it
      [$inst findITerm $pin] connect $net
      puts "macro clock: [$inst getName]/$pin back on [$net getName] (no tree)"
      continue
    }
    set nearest ""
    set best 0
    foreach leaf $leaves {
      set box [$leaf getBBox]
      set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    set source [tree_net_above [[$nearest findITerm A] getNet] $levels]
    set twin [odb::dbInst_create $block [$nearest getMaster] $name]
    set twin_net [odb::dbNet_create $block "${name}_net"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $source
    [$twin findITerm Y] connect $twin_net
    [$inst findITerm $pin] connect $twin_net
    # At the pin, inside the core; detailed placement legalizes it
    set x [expr {max([$core xMin], min([$core xMax] - 2000, $pin_x - 1000))}]
    set y [expr {max([$core yMin], min([$core yMax] - 1000, $pin_y))}]
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    puts [format "macro clock: %s/%s from %s, twin of %s at %.1f um" [$inst getName] $pin \
      [$source getName] [$nearest getName] [expr {$best / 1000.0}]]
  }
}
