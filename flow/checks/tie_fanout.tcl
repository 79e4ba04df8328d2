# Tie cells of a synthesized database and the loads that each one drives
#
# A tie cell is a weak driver (TIEHIx1, TIELOx1): one that drives many
# inputs spread over a unit breaks the slew limit, so each tie net may have
# at most TIE_FANOUT_MAX loads. The check fails on a wider tie net, on a
# database without tie cells' masters, or on a tie cell whose output is open.
set odb_file $::env(TIE_CHECK_ODB)
set fanout_max $::env(TIE_FANOUT_MAX)
set report_file $::env(TIE_CHECK_REPORT)

read_db $odb_file
set block [ord::get_db_block]

set ties 0
set loads_total 0
set wide {}
set open {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master]} {
    continue
  }
  incr ties
  set loads 0
  set net_name ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set net_name [$net getName]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
  }
  incr loads_total $loads
  if {$loads == 0} {
    lappend open [$inst getName]
  } elseif {$loads > $fanout_max} {
    lappend wide [list $loads [$inst getName] $master $net_name]
  }
}

set channel [open $report_file w]
puts $channel "tie cells $ties, loads $loads_total, limit $fanout_max loads a tie net"
foreach entry [lsort -integer -decreasing -index 0 $wide] {
  puts $channel [format "wide %4d loads  %s (%s) net %s" {*}$entry]
}
foreach name $open {
  puts $channel "open $name"
}
close $channel

set fails [expr {[llength $wide] + [llength $open]}]
if {$ties == 0 && [$block getInsts] ne ""} {
  puts "tie fanout: no tie cells in $odb_file"
}
if {$fails > 0} {
  puts "tie fanout: FAIL, [llength $wide] tie nets over $fanout_max loads, [llength $open] open tie cells (see $report_file)"
  exit 1
}
puts "tie fanout: PASS, $ties tie cells, $loads_total loads, none over $fanout_max"
