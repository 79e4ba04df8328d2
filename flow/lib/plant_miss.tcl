# Planted misses for the ECO demonstration, on a copy of the routed database
#
# Setup: the LVT cells of the worst setup paths at SS take their RVT twins
# until setup misses. Twins share outline and pins, so every wire stays valid
# and the miss is one of timing alone.
# Hold: hold buffers on the closest hold paths at FF go, their loads joining
# the buffer's input net. That net loses its wire and gets a global route, so
# the copy keeps guides for every net and the ECO's detailed route routes it.
#
# Environment: the flow's, and PLANT_IN,
# PLANT_SPEF (parasitics of PLANT_IN), PLANT_OUT, PLANT_REPORT.
source $::env(FLOW_LIB_DIR)/flow.tcl
source $::env(FLOW_BLOCK)/clock.tcl
source $::env(FLOW_LIB_DIR)/post_cts_timing.tcl
source $::env(FLOW_LIB_DIR)/eco_procedures.tcl

set plant_in $::env(PLANT_IN)
set plant_out $::env(PLANT_OUT)
set plant_report $::env(PLANT_REPORT)
# Hold buffers removed at most, until the hold corner misses
set max_removed_buffers 6
# Setup miss to plant (seconds), and the cells swapped at most to reach it
set setup_miss -10e-12
set max_swapped_cells 60

read_db $plant_in
post_cts_timing
set block [ord::get_db_block]
set db [ord::get_db]
eco::read_parasitics $::env(PLANT_SPEF) {slow fast}
set lines {}
lappend lines [eco::format_figures routed [eco::figures slow fast]]

# Cells with a pin on a clock net are never planted on
proc plant_on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Setup: the LVT cells of the worst path at SS become RVT, path after path,
# until setup misses by the planted amount
set swapped {}
while {[eco::worst_slack slow max] > $setup_miss && [llength $swapped] < $max_swapped_cells} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0]
  # The path's cells are read by name before any swap: a swap frees the
  # timer's path points (a later read of them crashed the session)
  set names {}
  foreach point [get_property $path points] {
    set cells [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cells] == 1} {
      lappend names [get_full_name $cells]
    }
  }
  set swapped_now 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [lsearch -exact $swapped [$inst getName]] >= 0 || [plant_on_clock $inst]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master]} {
      continue
    }
    set twin [string range $master 0 end-1]R
    if {[$db findMaster $twin] eq "NULL"} {
      continue
    }
    # replace_cell keeps the timer informed; the database follows it
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$twin] 0]
    lappend swapped [$inst getName]
    incr swapped_now
    lappend lines "setup: [$inst getName] $master -> $twin"
    # One cell at a time, so that the miss stays near the planted amount
    if {[eco::worst_slack slow max] <= $setup_miss} {
      break
    }
  }
  if {$swapped_now == 0} {
    break
  }
}
lappend lines [format "setup after the swaps: %.1f ps" [expr {[eco::worst_slack slow max] * 1e12}]]

if {[eco::worst_slack slow max] > $setup_miss} {
  error "plant: setup still met after [llength $swapped] swaps"
}

# Hold: the hold buffer with the least hold slack goes, until hold misses.
# The global router follows the wire changes.
global_route -start_incremental
set rerouted {}
set removed 0
while {$removed < $max_removed_buffers && [eco::worst_slack fast min] >= 0} {
  set best ""
  set best_slack 1e9
  foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]] || [plant_on_clock $inst]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/Y] slack_min]
    if {$slack < $best_slack} {
      set best $inst
      set best_slack $slack
    }
  }
  if {$best eq ""} {
    error "plant: no hold buffer left"
  }
  set input_net [[$best findITerm A] getNet]
  set output_net [[$best findITerm Y] getNet]
  set name [$best getName]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $best} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  foreach bterm [$output_net getBTerms] {
    error "plant: hold buffer $name drives the port [$bterm getName]"
  }
  odb::dbInst_destroy $best
  odb::dbNet_destroy $output_net
  lappend rerouted [$input_net getName]
  incr removed
  lappend lines "hold: removed $name (hold slack $best_slack ps at its output)"
}
if {[eco::worst_slack fast min] >= 0} {
  error "plant: hold still met after $removed removals"
}
eco::destroy_wires $block $rerouted
global_route -end_incremental
write_db $plant_out

lappend lines [eco::format_figures planted [eco::figures slow fast]]
lappend lines "planted: [llength $swapped] cells swapped to RVT, $removed hold buffers removed"
set channel [open $plant_report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
