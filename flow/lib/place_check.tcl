# Checks on the globally placed design: constraints, macros, supplies
#
# Fails on an object query in the SDC that matches nothing, an unconstrained
# endpoint or another check_setup finding, a macro outside the core or on
# another macro, an illegal placement after legalization, and a supply pin or
# net that is not on the grid.
source $::env(FLOW_LIB_DIR)/flow.tcl
source $::env(FLOW_BLOCK)/floorplan.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/4_1_global_place.odb"}]
set name $::env(CHECK_NAME)
set failures {}

read_db $database
read_block_libraries
set_block_parasitics

# Object queries that match nothing are errors here, pattern by pattern
# (OpenSTA only warns). Queries with -of_objects or -filter are left as they are.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::unchecked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set flags {}
    set patterns {}
    foreach arg $args {
      if {[string match -* $arg]} {
        lappend flags $arg
      } else {
        lappend patterns $arg
      }
    }
    if {[llength $patterns] == 1 && "-quiet" ni $flags && "-of_objects" ni $flags && "-filter" ni $flags} {
      foreach pattern [lindex $patterns 0] {
        if {[llength [uplevel 1 [list ::unchecked_QUERY {*}$flags -quiet $pattern]]] == 0} {
          lappend ::failures "sdc: QUERY $pattern matches nothing"
        }
      }
    }
    return [uplevel 1 [list ::unchecked_QUERY {*}$args]]
  }]
}
foreach sdc $::env(FLOW_CHECK_SDC) {
  read_sdc $sdc
}

# Unconstrained endpoints, unclocked registers, missing delays, loops
set setup_report $out/reports/place_check_${name}_setup.txt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay \
  -loops -generated_clocks > $setup_report
set channel [open $setup_report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  lappend failures "sdc: check_setup reports findings (see $setup_report)"
}

# Macros inside the core and clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isPlaced]} {
    lappend failures "macro: [$macro getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: [$macro getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $macro || [string compare [$other getName] [$macro getName]] < 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: [$macro getName] overlaps [$other getName]"
    }
  }
}

# Legal placement once legalized (this session only)
# The channel keep-outs go first, as in the place stage
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

if {[catch {detailed_placement} message]} {
  lappend failures "placement: legalization failed: $message"
} elseif {[catch {check_placement -verbose} message]} {
  lappend failures "placement: check_placement: $message"
}

# Supplies: every supply pin on VDD or VSS, and both nets on the grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? $power_net : $ground_net}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply: check_power_grid on $net: $message"
  }
}

# Verdict
set channel [open $out/reports/place_check_$name.txt w]
foreach failure $failures {
  puts $channel $failure
}
puts $channel "place check $name: [llength $failures] failures"
close $channel
foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
puts "place check $name: [llength $failures] failures"
if {[llength $failures] > 0} {
  exit 1
}
