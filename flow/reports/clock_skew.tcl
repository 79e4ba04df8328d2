# Clock skew and insertion delay of one mode at one corner: the late arrival
# of the active edge at every register clock pin and macro clock pin, by clock
source [file join [file dirname [info script]] report_common.tcl]
source [file join [file dirname [info script]] corner_libraries.tcl]

set report clock_skew
set database_path [input_file $report REPORT_DB]
set report_path [output_file $report REPORT_FILE]
foreach key {REPORT_MODE REPORT_CORNER FLOW_CONSTRAINTS FLOW_SETUP FLOW_LIB FLOW_HOME} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    report_fail $report "$key is not set"
  }
}
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set sdc_path $::env(FLOW_CONSTRAINTS)/ocmulgee_sdfec_$mode.sdc
if {![file isfile $sdc_path]} {
  report_fail $report "$sdc_path does not exist"
}
set spef_path ""
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  set spef_path [input_file $report REPORT_SPEF]
}

read_db $database_path
if {[ord::get_db_block] eq "NULL"} {
  report_fail $report "$database_path holds no design"
}
read_corner_libraries $corner
source $::env(FLOW_SETUP)
set_block_parasitics
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  report_fail $report "the libraries' time unit is not 1 ps"
}

# Timing: the mode's SDC with the tree built, propagated clocks, parasitics last,
# since a port load set after the SPEF is timed wrongly. Nothing asks the timer
# before the SDC: with the graph built earlier, the SDC's port settings crash
# this OpenSTA (delaysInvalidFromFanin).
set ::clock_tree_built 1
read_sdc $sdc_path
set_propagated_clock [all_clocks]

# Clock sinks: register clock pins and the macros' clock pins
set sinks [all_registers -clock_pins]
if {[llength $sinks] == 0} {
  report_fail $report "$database_path has no register clock pin"
}
set sink_names {}
foreach pin $sinks {
  dict set sink_names [get_full_name $pin] 1
}

# Macro clock pins, the same that the flow's macro_clock.tcl hangs on the
# register tree. The timer lists one clock pin of each register file among the
# registers; its other clock pin joins the sinks here.
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set found 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {clk rclk wclk}} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[$mterm getName]]
    set name [get_full_name $pin]
    if {![dict exists $sink_names $name]} {
      lappend sinks $pin
      dict set sink_names $name 1
    }
    dict set macro_pins $name 1
    incr found
  }
  if {!$found} {
    report_fail $report "macro [$inst getName] has no clock pin"
  }
}

# Tree: walk from each sink back to its clock port, counting buffer stages.
# A sink that reaches its port through clock gates only hangs on no tree.
proc tree_path {iterm} {
  set buffers 0
  set gates 0
  for {set step 0} {$step < 200} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on no net"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list [$bterm getName] $buffers $gates]
        }
      }
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      incr buffers
      set iterm [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      incr gates
      set iterm [$inst findITerm CLK]
    } else {
      error "clock path passes [$inst getName], a $master, which the report does not walk through"
    }
  }
  error "clock path from [[$iterm getInst] getName] does not end"
}

set tree {}
set bare 0
foreach pin $sinks {
  if {[catch {tree_path [sta::sta_to_db_pin $pin]} path]} {
    report_fail $report $path
  }
  lassign $path root buffers gates
  dict set sink_root [get_full_name $pin] $root
  if {![dict exists $tree $root]} {
    dict set tree $root [list 0 $buffers $buffers 0]
  }
  lassign [dict get $tree $root] count low high gated
  dict set tree $root [list [incr count] [expr {min($low, $buffers)}] [expr {max($high, $buffers)}] \
    [expr {$gated + ($gates > 0)}]]
  if {$buffers == 0} {
    incr bare
  }
}
if {$bare > 0} {
  report_fail $report "no clock tree in $database_path: $bare of [llength $sinks] clock sinks reach their clock port through no buffer"
}

# Parasitics
if {$spef_path ne ""} {
  read_spef -corner $corner $spef_path
  set parasitics $spef_path
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Active edge of a clock pin, from its clock-to-output arcs, else its setup
# arcs; one lookup for each library pin
proc active_edge {pin} {
  set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
  if {[info exists ::active_edges($key)]} {
    return $::active_edges($key)
  }
  set edges {}
  foreach role {{Reg Clk to Q} setup} {
    foreach edge [get_timing_edges -from $pin] {
      foreach arc [$edge timing_arcs] {
        if {[$arc role] eq $role} {
          dict set edges [$arc from_edge_name] 1
        }
      }
    }
    if {[dict size $edges]} {
      break
    }
  }
  if {[dict size $edges] != 1} {
    report_fail clock_skew "$key has active edges {[dict keys $edges]}, not one"
  }
  set ::active_edges($key) [lindex [dict keys $edges] 0]
  return $::active_edges($key)
}

# Late arrival of the active edge at each sink, by clock; the pins that get
# no such edge are counted
proc measure_arrivals {sinks} {
  set arrivals {}
  set missing {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      dict lappend missing "[llength $clocks] clocks" $name
      continue
    }
    set clock [get_property [lindex $clocks 0] full_name]
    set edge [active_edge $pin]
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      dict lappend missing "no $edge edge" $name
      continue
    }
    dict set arrivals $clock $name $arrival
  }
  return [list $arrivals $missing]
}

lassign [measure_arrivals $sinks] arrivals missing
set missing_as_read 0
dict for {reason names} $missing {
  incr missing_as_read [llength $names]
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# shift the registers behind the root gates get no active edge. The gates are
# open in shift, and their clock arc is the same with SE free: the report then
# frees scan_en and test_mode and measures again.
set freed none
if {$missing_as_read > 0 && $mode eq "shift"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set freed "scan_en test_mode"
  lassign [measure_arrivals $sinks] arrivals missing
}
dict for {reason names} $missing {
  report_fail $report "[llength $names] clock sinks with $reason, such as [lindex $names 0]"
}

# Each sink's clock must come from the port that its tree starts at
foreach clock [dict keys $arrivals] {
  set sources [get_property [get_clocks $clock] sources]
  set source_names {}
  foreach source $sources {
    lappend source_names [get_full_name $source]
  }
  dict for {name arrival} [dict get $arrivals $clock] {
    if {[dict get $sink_root $name] ni $source_names} {
      report_fail $report "$name is timed by $clock but its tree starts at [dict get $sink_root $name]"
    }
  }
}

proc statistics {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [format "count %d min %.1f mean %.1f max %.1f skew %.1f" $count $low $mean $high [expr {$high - $low}]]
}

set lines {}
lappend lines "clock_skew mode $mode corner $corner"
lappend lines "database $database_path"
lappend lines "sdc $sdc_path"
lappend lines "parasitics $parasitics"
lappend lines "no_active_edge_as_read $missing_as_read"
lappend lines "freed $freed"
dict for {root figures} $tree {
  lassign $figures count low high gated
  lappend lines "tree $root sinks $count buffers_min $low buffers_max $high behind_gates $gated"
}
foreach clock [lsort [dict keys $arrivals]] {
  set all {}
  set registers {}
  set macros {}
  dict for {name arrival} [dict get $arrivals $clock] {
    lappend all $arrival
    if {[dict exists $macro_pins $name]} {
      lappend macros $arrival
    } else {
      lappend registers $arrival
    }
  }
  lappend lines "sinks $clock all [statistics $all]"
  if {[llength $registers]} {
    lappend lines "sinks $clock registers [statistics $registers]"
  }
  if {[llength $macros]} {
    lappend lines "sinks $clock macros [statistics $macros]"
  }
  dict for {name arrival} [dict get $arrivals $clock] {
    if {[dict exists $macro_pins $name]} {
      lappend lines [format "macro %s %s %.1f" $clock $name $arrival]
    }
  }
}
lappend lines "end"

set channel [open $report_path w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
