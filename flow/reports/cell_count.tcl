# Placed cells by function (cell_function.tcl), with macros, taps, fill and
# decap apart. A cell whose master has no Liberty cell stops the report.
source [file join [file dirname [info script]] report_common.tcl]
source [file join [file dirname [info script]] corner_libraries.tcl]
source [file join [file dirname [info script]] cell_function.tcl]

set report cell_count
set database_path [input_file $report REPORT_DB]
set report_path [output_file $report REPORT_FILE]
foreach key {FLOW_LIB FLOW_HOME} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    report_fail $report "$key is not set"
  }
}

read_db $database_path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  report_fail $report "$database_path holds no design"
}

# One corner is enough: the classes need a cell's function and clock pins,
# which are the same at every corner
read_corner_libraries slow

cell_function_init $block

# Every sequential master must name its clock pin, or the clock network
# has missed the cells that drive it
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[master_class $master] ni {standard macro}} {
      continue
    }
    set facts [cell_function_master_facts $master]
    if {[dict get $facts known] && [dict get $facts sequential] && [llength [dict get $facts clock_pins]] == 0} {
      report_fail $report "[$master getName] is sequential and has no clock pin in its Liberty cell or LEF"
    }
  }
}

set placed_functions {register clock_gate clock_tree hold port repair logic}
set apart_classes {macro tap fill decap}
set counts [dict create]
foreach name [concat $placed_functions $apart_classes] {
  dict set counts $name 0
}
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set function [cell_function $inst]
  if {$function eq "unknown"} {
    report_fail $report "[$inst getName] is a [$master getName] of LEF class [$master getType], which the report does not class"
  }

  # The classifier takes macros by LEF class; their clock pins come from Liberty
  if {$function eq "macro" && [cell_function_lib_cell [$master getName]] eq ""} {
    set function ""
  }
  if {$function eq ""} {
    lappend missing "[$inst getName] of [$master getName]"
    continue
  }
  dict incr counts $function
}
if {[llength $missing] > 0} {
  report_fail $report "cells whose master has no Liberty cell: [llength $missing] (first [lindex $missing 0])"
}

set placed 0
foreach function $placed_functions {
  incr placed [dict get $counts $function]
}
if {$placed == 0} {
  report_fail $report "$database_path holds no standard cell"
}

set lines {}
lappend lines "placed cells by function"
lappend lines "database $database_path"
lappend lines ""
lappend lines "Each standard cell takes the first class that fits, in this order:"
lappend lines "  clock_tree  buffer or inverter on the clock network, which is traced back from"
lappend lines "              every register, clock gate and macro clock pin through buffers,"
lappend lines "              inverters and clock gates"
lappend lines "  clock_gate  sequential cell on the clock network"
lappend lines "  register    any other sequential cell"
lappend lines "  logic       a cell that is neither buffer nor inverter in Liberty"
lappend lines "  hold        a delay cell (HB*), which the flow frees for hold repair alone"
lappend lines "  logic       a buffer or inverter of synthesis (named _N_, an ECO copy keeps the ending)"
lappend lines "  port        a buffer or inverter on a block pin's net or behind a delay cell on one"
lappend lines "  repair      any other buffer"
lappend lines "  logic       any other inverter"
lappend lines "Macros, taps, fill and decap go by LEF class (fill and decap by name) and are"
lappend lines "not counted as placed standard cells. Liberty: the slow corner's files."
lappend lines ""
foreach function $placed_functions {
  lappend lines [format "%-12s %8d" $function [dict get $counts $function]]
}
lappend lines [format "%-12s %8d" placed $placed]
lappend lines ""
foreach class $apart_classes {
  lappend lines [format "%-12s %8d" $class [dict get $counts $class]]
}

set channel [open $report_path w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
