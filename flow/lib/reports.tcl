# Reports shared by the stages. The block's set-up names the masters that
# are no logic, the flop names, the flavour suffixes and the engine units.

# Standard cells are CORE masters other than the set-up's non-logic masters
proc is_logic_cell {master} {
  if {[$master isBlock]} {
    return 0
  }
  set name [$master getName]
  foreach pattern $::report_non_logic_patterns {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Flip-flops by the set-up's master name pattern
proc is_flop {master} {
  return [regexp $::report_flop_regexp [$master getName]]
}

# Unit of an instance: the first level of the hierarchy, two levels inside
# the set-up's engine units
proc unit_of {name} {
  set parts [split $name /]
  if {[llength $parts] == 1} {
    return (top)
  }
  set unit [lindex $parts 0]
  if {$unit in $::report_engine_units && [llength $parts] > 2} {
    set unit $unit/[lindex $parts 1]
  }
  return $unit
}

# Cells, flops and cell area by unit, with the total
proc report_cells_by_unit {file} {
  set block [ord::get_db_block]
  set units {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} {
      continue
    }
    set unit [unit_of [$inst getName]]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    set flop [is_flop $master]
    dict update units $unit counts {
      if {![info exists counts]} {
        set counts {0 0 0.0}
      }
      lassign $counts cells flops cell_area
      set counts [list [incr cells] [incr flops $flop] [expr {$cell_area + $area}]]
    }
  }

  set channel [open $file w]
  puts $channel [format "%-28s %8s %8s %12s" unit cells flops area_um2]
  set total_cells 0
  set total_flops 0
  set total_area 0.0
  foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] cells flops cell_area
    puts $channel [format "%-28s %8d %8d %12.1f" $unit $cells $flops $cell_area]
    incr total_cells $cells
    incr total_flops $flops
    set total_area [expr {$total_area + $cell_area}]
  }
  puts $channel [format "%-28s %8d %8d %12.1f" total $total_cells $total_flops $total_area]
  close $channel
  puts "cells by unit: $total_cells cells, $total_flops flops, [format %.1f $total_area] um2 -> $file"
  return $total_cells
}

# Share of standard cells in each threshold flavour, by the master's suffix
proc report_vt_share {file} {
  set counts {}
  foreach flavour $::report_vt_flavours {
    dict set counts $flavour 0
  }
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} {
      continue
    }
    if {[regexp $::report_vt_regexp [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }

  set channel [open $file w]
  foreach flavour $::report_vt_flavours {
    set share [expr {$total ? 100.0 * [dict get $counts $flavour] / $total : 0.0}]
    puts $channel [format "%-4s %8d %6.2f%%" $flavour [dict get $counts $flavour] $share]
  }
  puts $channel [format "%-4s %8d" total $total]
  close $channel
  set slvt_share [expr {$total ? 100.0 * [dict get $counts [lindex $::report_vt_flavours end]] / $total : 0.0}]
  puts [format "SLVT share: %.2f%% of %d cells" $slvt_share $total]
  return $slvt_share
}

# Cells, taps and macros over the core area
proc report_utilization {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match $::report_tap_pattern [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[is_logic_cell $master]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

  set channel [open $file w]
  puts $channel [format "core_area_um2   %10.1f" $core_area]
  puts $channel [format "cell_area_um2   %10.1f" $cell_area]
  puts $channel [format "tap_area_um2    %10.1f" $tap_area]
  puts $channel [format "macro_area_um2  %10.1f" $macro_area]
  puts $channel [format "utilization_pct %10.2f" $utilization]
  close $channel
  puts [format "utilization: %.2f%%" $utilization]
  return $utilization
}
