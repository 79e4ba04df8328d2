# Slice report: every scripted register within the block's limit (two rows)
# of its planned site
set out $::env(FLOW_OUT)
source $::env(FLOW_BLOCK)/setup.tcl
source $::env(FLOW_BLOCK)/floorplan.tcl
set database [expr {[info exists ::env(SLICE_DB)] ? $::env(SLICE_DB) : "$out/4_place.odb"}]
set plan_file $out/3_slices_plan.txt
set report [expr {[info exists ::env(SLICE_REPORT)] ? $::env(SLICE_REPORT) : "$out/reports/slice_report.txt"}]
set limit [expr {$slice_limit_rows * $row_height}]

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set checked 0
set failures {}
set worst 0.0
set channel [open $plan_file]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  # Split on spaces: names hold escaped brackets that list parsing would drop
  lassign [split $line " "] name planned_x planned_y
  incr checked
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend failures "$name: missing from the database"
    continue
  }
  if {![$inst isPlaced]} {
    lappend failures "$name: not placed"
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {max(abs($x / double($dbu) - $planned_x), abs($y / double($dbu) - $planned_y))}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > $limit + 1e-6} {
    lappend failures [format "%s: %.3f um from its site (%.3f, %.3f)" $name $distance $planned_x $planned_y]
  }
}
close $channel

set result [expr {$checked > 0 && [llength $failures] == 0 ? "PASS" : "FAIL"}]
set channel [open $report w]
puts $channel "database $database"
puts $channel "registers checked $checked"
puts $channel [format "largest distance %.3f um, limit %.3f um (%d rows)" $worst $limit $slice_limit_rows]
foreach failure $failures {
  puts $channel $failure
}
puts $channel "slice report: $result, [llength $failures] registers off their sites"
close $channel
puts "slice report: $result, $checked registers, [llength $failures] off their sites, largest distance [format %.3f $worst] um"
if {$result ne "PASS"} {
  exit 1
}
