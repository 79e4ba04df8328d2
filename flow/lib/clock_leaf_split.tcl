# Clock leaf split on a routed database, in the ECO stage (release 1.2)
#
# The tree builder clusters sinks by distance alone, so a leaf may hold
# registers on both sides of a macro; its wire then runs round the macro on
# the signal layers, and the far registers get a slow clock edge. The
# registers of a leaf whose clock slew at the slow corner is over the limit
# move to a new leaf buffer beside them: the same master as the nearest leaf
# buffer of the same clock gate on their side, fed from that buffer's input
# net, so that they arrive with that leaf. No other net and no other cell
# changes; the ECO stage legalises the new buffer and routes the three
# nets again (its procedure eco_clock_leaves in the block's ECO file).
# Needs clock_balance.tcl (clock_leaves) and the block's clock file
# (tree_buffer_pattern).

namespace eval clock_leaf {}

# The clock gate above a tree cell, or the clock port: walk up the input
# pins of buffers until a cell that is no buffer or a port drives the net
proc clock_leaf::root {inst} {
  for {set step 0} {$step < 64} {incr step} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return "[$inst getName] (no input net)"
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]] > 0} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "net [$net getName] (no driver)"
    }
    if {![string match $::tree_buffer_pattern [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set inst $driver
  }
  error "clock leaf: no root above [$inst getName] in 64 steps"
}

# Database instance of a full name as the timer gives it (brackets unescaped)
proc clock_leaf::db_inst {name} {
  set inst [sta::find_instance $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "clock leaf: no instance $name"
  }
  return [sta::sta_to_db_inst $inst]
}

proc clock_leaf::location_um {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Worst slew of a pin over rise and fall and the loaded corners, ps
proc clock_leaf::pin_slew {pin} {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "clock leaf: no slew at [get_full_name $pin]"
  }
  return $slew
}

# Split every leaf of the clocks whose sinks' slew is over max_slew_ps.
# Returns {rewired_nets report_lines}. A leaf that can't be split (every
# sink over the limit, or no leaf of the same gate within radius_um of the
# far sinks) is reported and left, and the caller's report shows it.
proc clock_leaf::split {block max_slew_ps radius_um} {
  set rewired {}
  set lines {}
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach clock [all_clocks] {
    set leaves [clock_leaves $clock]
    # Root and place of every leaf buffer of the clock
    set roots [dict create]
    set places [dict create]
    dict for {driver pins} $leaves {
      set inst [clock_leaf::db_inst $driver]
      dict set roots $driver [clock_leaf::root $inst]
      dict set places $driver [clock_leaf::location_um $inst]
    }
    dict for {driver pins} $leaves {
      set far {}
      set worst 0.0
      foreach pin $pins {
        set slew [clock_leaf::pin_slew $pin]
        if {$slew > $max_slew_ps} {
          lappend far $pin
        }
        set worst [expr {max($worst, $slew)}]
      }
      if {[llength $far] == 0} {
        continue
      }
      if {[llength $far] == [llength $pins]} {
        lappend lines [format "  %s: all %d sinks over %.0f ps (worst %.1f ps), not split" \
          $driver [llength $pins] $max_slew_ps $worst]
        continue
      }
      # Centre of the far sinks
      set x 0.0
      set y 0.0
      foreach pin $far {
        lassign [clock_leaf::location_um [sta::sta_to_db_inst [get_cells -of_objects $pin]]] px py
        set x [expr {$x + $px / [llength $far]}]
        set y [expr {$y + $py / [llength $far]}]
      }
      # Nearest other leaf buffer of the same root
      set donor ""
      set best $radius_um
      dict for {other place} $places {
        if {$other eq $driver || [dict get $roots $other] ne [dict get $roots $driver]} {
          continue
        }
        lassign $place ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best} {
          set best $distance
          set donor $other
        }
      }
      if {$donor eq ""} {
        lappend lines [format "  %s: %d of %d sinks over %.0f ps (worst %.1f ps), no leaf of %s within %.0f um of (%.1f, %.1f), not split" \
          $driver [llength $far] [llength $pins] $max_slew_ps $worst [dict get $roots $driver] $radius_um $x $y]
        continue
      }
      set donor_inst [clock_leaf::db_inst $donor]
      set master [$donor_inst getMaster]
      set feed [[$donor_inst findITerm A] getNet]
      set old_net [[[clock_leaf::db_inst $driver] findITerm Y] getNet]
      set name clock_leaf_split_$count
      incr count
      if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
        error "clock leaf: $name or ${name}_net exists already"
      }
      # The tree's nets are dont_touch in the database, which refuses a
      # new pin on them; they are freed for the change and held again
      set held {}
      foreach changed [list $feed $old_net] {
        if {[$changed isDoNotTouch]} {
          $changed setDoNotTouch 0
          lappend held $changed
        }
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$inst findITerm A] connect $feed
      [$inst findITerm Y] connect $net
      foreach pin $far {
        set sink [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set iterm [$sink findITerm [get_property $pin lib_pin_name]]
        $iterm disconnect
        $iterm connect $net
      }
      foreach changed $held {
        $changed setDoNotTouch 1
      }
      $net setDoNotTouch 1
      $inst setDoNotTouch 1
      foreach changed [list [$feed getName] [$old_net getName] [$net getName]] {
        if {$changed ni $rewired} {
          lappend rewired $changed
        }
      }
      lappend lines [format "  %s: %d of %d sinks over %.0f ps (worst %.1f ps) to %s (%s) at (%.1f, %.1f), fed as %s from %s" \
        $driver [llength $far] [llength $pins] $max_slew_ps $worst $name [$master getName] $x $y $donor [$feed getName]]
    }
  }
  return [list $rewired $lines]
}
