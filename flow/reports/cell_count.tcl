# Placed cells by kind: synthesized logic, clock tree, hold buffers, port
# buffers, repair buffers, taps and fill. The repair tools name their cells
# by what made them; a cell whose kind can't be told stops the report.
source [file join [file dirname [info script]] report_common.tcl]

set report cell_count
set database_path [input_file $report REPORT_DB]
set report_path [output_file $report REPORT_FILE]
read_db $database_path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  report_fail $report "$database_path holds no design"
}

# Name patterns of the cells that the flow adds, by kind, in match order
set added_kinds {
  {clock_tree  {clkbuf_* clkload* delaybuf_* clock_balance_* port_skew_* macro_clk_* max_length*}}
  {hold        {hold*}}
  {port        {input* output* scan_in_buffer_* scan_out_buffer_*}}
  {repair      {place* load_slew* wire* rebuffer* split* gate_clone* rsz_*}}
}

proc cell_kind {inst} {
  global added_kinds
  set master [$inst getMaster]
  set class [master_class $master]
  if {$class in {macro tap fill decap}} {
    return $class
  }
  if {$class ne "standard"} {
    return ""
  }
  # Synthesized cells keep the netlist's names: _N_ cells, named registers,
  # tie cells; the repair tools name theirs by what made them, in the module
  # of the net that they buffer
  set leaf [lindex [split [$inst getName] /] end]
  if {[regexp {^_[0-9]+_$} $leaf] || [string match *_reg* $leaf] || [regexp {^tie_[0-9]+$} $leaf]} {
    return synthesized
  }
  foreach entry $added_kinds {
    lassign $entry kind patterns
    foreach pattern $patterns {
      if {[string match $pattern $leaf]} {
        return $kind
      }
    }
  }
  if {[regexp {^u_[a-z_]+$} $leaf]} {
    return synthesized
  }
  return ""
}

set counts [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  if {$kind eq ""} {
    lappend unknown [$inst getName]
    continue
  }
  dict incr counts $kind
}
if {[llength $unknown] > 0} {
  report_fail $report "[llength $unknown] cells of no known kind, such as [lrange $unknown 0 4]"
}

set placed 0
foreach kind {synthesized clock_tree hold port repair} {
  if {[dict exists $counts $kind]} {
    incr placed [dict get $counts $kind]
  }
}
set channel [open $report_path w]
puts $channel "placed cells by kind"
puts $channel "database $database_path"
puts $channel ""
foreach kind {synthesized clock_tree hold port repair} {
  set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  puts $channel [format "%-12s %8d" $kind $count]
}
puts $channel [format "%-12s %8d" "placed" $placed]
puts $channel ""
foreach kind {macro tap fill decap} {
  set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  puts $channel [format "%-12s %8d   (not counted as placed standard cells)" $kind $count]
}
close $channel
