# Removal of registers that no output port, macro or used register sees.
# A flattened copy of the design tells which registers are used: opt_clean
# keeps what the top's outputs and the macros reach. The hierarchical design
# then loses the others, and opt_clean the logic that only fed them.

# Yosys select lists print module/cell; a pattern needs [ ] * ? \ escaped
proc escaped_pattern {name} {
  return [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
}

proc read_selection_list {file_name} {
  set channel [open $file_name r]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not -exact $lines {}]
}

# The cell of a module/cell entry
proc cell_of {entry} {
  return [string range $entry [expr {[string first / $entry] + 1}] end]
}

# Instance path of a module that the reader made unique for one instance:
# NAME$TOP.PATH, or the top itself
proc instance_path {module top} {
  if {$module eq $top} {
    return ""
  }
  if {![regexp "^\[^\$\]+\\\$[string map {. \\.} $top]\\.(.+)\$" $module -> path]} {
    error "dead registers: module $module is not named for one instance of $top"
  }
  return "$path."
}

proc remove_dead_registers {top register_types report} {
  set lists [file dirname $report]
  yosys tee -q -o $lists/registers_hierarchical.tmp select -list {*}$register_types
  yosys design -save hierarchical
  yosys setattr -mod -unset keep_hierarchy
  yosys setattr -unset keep_hierarchy
  yosys flatten -noscopeinfo
  yosys tee -q -o $lists/registers_flat.tmp select -list {*}$register_types
  yosys opt_clean
  yosys tee -q -o $lists/registers_used.tmp select -list {*}$register_types
  yosys design -load hierarchical

  set hierarchical [read_selection_list $lists/registers_hierarchical.tmp]
  set flat [read_selection_list $lists/registers_flat.tmp]
  set used [read_selection_list $lists/registers_used.tmp]
  file delete $lists/registers_hierarchical.tmp $lists/registers_flat.tmp $lists/registers_used.tmp
  # Every module must stand for one instance, or a register would count twice
  if {[llength $flat] != [llength $hierarchical] || [llength $used] == 0} {
    error "dead registers: [llength $hierarchical] registers in modules, [llength $flat] flat, [llength $used] used"
  }
  set is_used [dict create]
  foreach entry $used {
    dict set is_used [cell_of $entry] 1
  }

  # Each register's flat name, which must be the one that flatten gave it
  set flat_names {}
  set dead {}
  set patterns {}
  foreach entry $hierarchical {
    set module [string range $entry 0 [expr {[string first / $entry] - 1}]]
    set cell [cell_of $entry]
    set flat_name "[instance_path $module $top]$cell"
    lappend flat_names $flat_name
    if {![dict exists $is_used $flat_name]} {
      lappend dead $flat_name
      lappend patterns [escaped_pattern $module]/[escaped_pattern $cell]
    }
  }
  set flattened [lmap entry $flat {cell_of $entry}]
  if {[lsort $flat_names] ne [lsort $flattened]} {
    error "dead registers: the flat names of the module registers differ from those that flatten gave"
  }

  set channel [open $report w]
  puts $channel "# [llength $dead] of [llength $hierarchical] registers reach no output port, macro or used register"
  foreach name [lsort $dead] {
    puts $channel $name
  }
  close $channel

  # A module output that a removed register drove is read by no used logic;
  # it is tied to 0 so that no net is left without a driver.
  if {[llength $dead] > 0} {
    yosys delete {*}$patterns
    yosys setundef -undriven -zero
    yosys opt_clean
  }
  yosys tee -q -o $lists/registers_left.tmp select -list {*}$register_types
  set left [llength [read_selection_list $lists/registers_left.tmp]]
  file delete $lists/registers_left.tmp
  if {$left != [llength $hierarchical] - [llength $dead]} {
    error "dead registers: $left registers left, expected [llength $hierarchical] - [llength $dead]"
  }
  puts "dead registers: removed [llength $dead] of [llength $hierarchical]"
}

# Removal of tie cells that drive no used input. Constants pushed into a
# module leave the parent's tie cells on ports that the module no longer
# reads, and the module's own tie cells on outputs that the parent no longer
# reads. A flattened copy tells which tie cells still reach a used input.
proc remove_unread_ties {top tie_types report} {
  set lists [file dirname $report]
  # Public names, which flatten keeps under the instance path
  yosys rename -enumerate -pattern tie_% {*}$tie_types
  yosys tee -q -o $lists/ties_hierarchical.tmp select -list {*}$tie_types
  yosys design -save hierarchical
  yosys setattr -mod -unset keep_hierarchy
  yosys setattr -unset keep_hierarchy
  yosys flatten -noscopeinfo
  yosys opt_clean
  yosys tee -q -o $lists/ties_used.tmp select -list {*}$tie_types
  yosys design -load hierarchical

  set hierarchical [read_selection_list $lists/ties_hierarchical.tmp]
  set used [read_selection_list $lists/ties_used.tmp]
  file delete $lists/ties_hierarchical.tmp $lists/ties_used.tmp
  if {[llength $hierarchical] == 0} {
    error "unread ties: no tie cells in the design"
  }
  set is_used [dict create]
  foreach entry $used {
    dict set is_used [cell_of $entry] 1
  }

  set unread {}
  set patterns {}
  foreach entry $hierarchical {
    set module [string range $entry 0 [expr {[string first / $entry] - 1}]]
    set cell [cell_of $entry]
    set flat_name "[instance_path $module $top]$cell"
    if {![dict exists $is_used $flat_name]} {
      lappend unread $flat_name
      lappend patterns [escaped_pattern $module]/[escaped_pattern $cell]
    }
  }
  if {[llength $hierarchical] - [llength $unread] != [llength $used]} {
    error "unread ties: [llength $used] used tie cells, but [expr {[llength $hierarchical] - [llength $unread]}] matched by name"
  }

  set channel [open $report w]
  puts $channel "# [llength $unread] of [llength $hierarchical] tie cells drive no used input"
  foreach name [lsort $unread] {
    puts $channel $name
  }
  close $channel

  # The ports that the removed tie cells drove are read by no used logic;
  # opt_hier leaves them undefined rather than undriven.
  if {[llength $unread] > 0} {
    yosys delete {*}$patterns
    yosys opt_hier
    yosys opt_clean
  }
  puts "unread ties: removed [llength $unread] of [llength $hierarchical]"
}
