# Flavour swap by slack on a routed database: cells of one flavour take the
# same cell of another, slower and lower-power flavour, where the timing
# allows. The kit's flavours of a cell share their pins and outline and
# differ only in the threshold-implant layer, so no wire changes.
#
# Cells go in rounds, from the most setup slack down: each round swaps every
# candidate whose worst setup slack (over its pins, at the setup corner) is
# at least the round's threshold; then a cell of that round goes back to its
# old master while the worst setup slack lies below the target or the worst
# hold slack below its own, starting with the cells on the worst path.
# No block data lives here: flavours, functions, targets and thresholds come
# as arguments from the block file.

namespace eval flavour {}

# The same cell in another flavour, by the kit's name suffix
proc flavour::twin_name {master_name from to} {
  if {![regsub "_${from}\$" $master_name "_${to}" twin]} {
    return ""
  }
  return $twin
}

# Worst slack of the instance's pins, ps; a pin without a path counts as none
proc flavour::cell_slack {inst min_max} {
  set worst ""
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_$min_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# After a change of masters: extracted parasitics stay on their nets; a
# trial on placement estimates sets ::flavour_estimate, since the estimates
# of a changed cell's nets are dropped
proc flavour::refresh {} {
  if {[info exists ::flavour_estimate] && $::flavour_estimate} {
    estimate_parasitics -placement
  }
}

proc flavour::worst_ps {corner min_max} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $min_max] * 1e12}]
}

# Instance by its full name; names hold brackets, which get_cells would read
# as a pattern
proc flavour::instance {name} {
  set inst [sta::find_instance $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "flavour: no instance $name"
  }
  return $inst
}

proc flavour::replace {name master_name} {
  set lib_cell [lindex [get_lib_cells */$master_name] 0]
  if {$lib_cell eq ""} {
    error "flavour: no Liberty cell $master_name"
  }
  replace_cell [flavour::instance $name] $lib_cell
}

# Candidates: instance name -> {old master, new master}, for the cells whose
# function is in the list and whose master has the twin
proc flavour::candidates {block functions from to} {
  set candidates [dict create]
  foreach inst [$block getInsts] {
    set function [cell_function $inst]
    if {$function ni $functions} {
      continue
    }
    set master [[$inst getMaster] getName]
    set twin [flavour::twin_name $master $from $to]
    if {$twin eq "" || [[ord::get_db] findMaster $twin] eq "NULL"} {
      continue
    }
    dict set candidates [$inst getName] [list $master $twin]
  }
  return $candidates
}

# The database's name of an instance that the timer names: the database
# escapes the brackets
proc flavour::db_name {sta_name} {
  return [string map {"\[" "\\\[" "\]" "\\\]"} $sta_name]
}

# The worst path of a corner; "" when there is none
proc flavour::worst_path {corner min_max} {
  set worst ""
  foreach path [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Cells of a set on the worst path to the worst endpoint of a corner (the
# timer gives the worst path of each path group; the worst of those counts)
proc flavour::cells_on_worst_path {corner min_max names} {
  set found {}
  set worst [flavour::worst_path $corner $min_max]
  if {$worst eq ""} {
    return $found
  }
  foreach point [get_property $worst points] {
    set cell [flavour::db_name [get_full_name [[get_property $point pin] instance]]]
    if {[dict exists $names $cell] && $cell ni $found} {
      lappend found $cell
    }
  }
  return $found
}

# Setup first: while the worst setup slack lies below the target, the cells
# of the block's functions on the worst path take the next faster flavour
# (the list runs from slow to fast), one step a pass; with a hold guard, a
# cell with less hold slack than the guard is left. Returns a dict of the
# changed cells' old masters.
proc flavour::speed_up {block functions flavours setup_corner setup_target passes {hold_guard_ps ""}} {
  set changed [dict create]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    if {[flavour::worst_ps $setup_corner max] >= $setup_target} {
      break
    }
    # The path's names first: a change of master frees the timer's path
    set names {}
    foreach point [get_property [flavour::worst_path $setup_corner max] points] {
      set name [flavour::db_name [get_full_name [[get_property $point pin] instance]]]
      if {$name ni $names} {
        lappend names $name
      }
    }
    set steps 0
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [cell_function $inst] ni $functions} {
        continue
      }
      # A cell whose own hold slack is thin keeps its flavour: a faster
      # cell takes hold slack from every path through it
      if {$hold_guard_ps ne ""} {
        set hold_slack [flavour::cell_slack [flavour::instance $name] min]
        if {$hold_slack ne "" && $hold_slack < $hold_guard_ps} {
          continue
        }
      }
      set master [[$inst getMaster] getName]
      if {![regexp {_([A-Z]+)$} $master -> flavour]} {
        continue
      }
      set index [lsearch -exact $flavours $flavour]
      if {$index < 0 || $index == [llength $flavours] - 1} {
        continue
      }
      set twin [flavour::twin_name $master $flavour [lindex $flavours [expr {$index + 1}]]]
      if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        continue
      }
      if {![dict exists $changed $name]} {
        dict set changed $name $master
      }
      flavour::replace $name $twin
      incr steps
    }
    flavour::refresh
    puts [format "flavour: speed-up pass %d, %d cells a flavour faster, setup %.1f ps" \
      $pass $steps [flavour::worst_ps $setup_corner max]]
    if {$steps == 0} {
      break
    }
  }
  return $changed
}

# The swap; returns a dict of figures for the report
proc flavour::swap {block functions from to thresholds setup_corner setup_target hold_corner hold_target {keep {}}} {
  set candidates [flavour::candidates $block $functions $from $to]
  # Cells that the speed-up changed keep their new flavour
  foreach name $keep {
    dict unset candidates $name
  }
  set swapped [dict create]
  set reverted [dict create]
  set rounds {}
  foreach threshold $thresholds {
    set this_round [dict create]
    dict for {name masters} $candidates {
      if {[dict exists $swapped $name] || [dict exists $reverted $name]} {
        continue
      }
      set slack [flavour::cell_slack [flavour::instance $name] max]
      if {$slack eq "" || $slack < $threshold} {
        continue
      }
      dict set this_round $name $masters
    }
    # A target missed before the round is held to what the round found: the
    # round mends only what it broke
    set hold_floor [expr {min($hold_target, [flavour::worst_ps $hold_corner min])}]
    set setup_floor [expr {min($setup_target, [flavour::worst_ps $setup_corner max])}]
    dict for {name masters} $this_round {
      flavour::replace $name [lindex $masters 1]
    }
    flavour::refresh
    dict for {name masters} $this_round {
      dict set swapped $name $masters
    }
    # Back to the old master, worst path first, until both targets hold; a
    # cell of an earlier round on the worst path goes back too
    set back 0
    while {[dict size $swapped] > 0} {
      set setup [flavour::worst_ps $setup_corner max]
      set hold [flavour::worst_ps $hold_corner min]
      if {$setup >= $setup_floor && $hold >= $hold_floor} {
        break
      }
      set corner [expr {$setup < $setup_floor ? $setup_corner : $hold_corner}]
      set min_max [expr {$setup < $setup_floor ? "max" : "min"}]
      set cells [flavour::cells_on_worst_path $corner $min_max $swapped]
      if {[llength $cells] == 0} {
        # The worst path holds no swapped cell: the miss is not the swap's
        break
      }
      foreach name $cells {
        flavour::replace $name [lindex [dict get $swapped $name] 0]
        dict set reverted $name 1
        dict unset swapped $name
        incr back
      }
      flavour::refresh
    }
    set setup [flavour::worst_ps $setup_corner max]
    set hold [flavour::worst_ps $hold_corner min]
    lappend rounds [list $threshold [dict size $this_round] $back $setup $hold]
    puts [format "flavour: threshold %.0f ps, %d swapped, %d back, setup %.1f ps, hold %.1f ps" \
      $threshold [dict size $this_round] $back $setup $hold]
  }
  return [dict create candidates [dict size $candidates] swapped $swapped reverted [dict size $reverted] rounds $rounds]
}
