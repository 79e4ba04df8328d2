# ECO procedures on a routed database: extraction, figures, snapshots of
# cells and nets, locking, wire removal and the clock-wire guard.
# No block data lives here: paths, corners, margins and cell lists come as
# arguments from the block file.

namespace eval eco {}

# Extraction as sign-off does it: one rule file, one process corner, and the
# cut layers' resistances (ohm a cut) set on the technology before extraction.
# extract_parasitics drops the router's patches from the wires in memory, so
# a session that extracts writes no database afterwards.
proc eco::extract_spef {rules cut_ohms spef} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $cut_ohms {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
      error "eco: cut layer $layer is not in the technology"
    }
    $cut setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
}

# Worst slack (seconds) at one corner; the timer calls a corner a scene
proc eco::worst_slack {corner min_max} {
  return [sta::worst_slack_scene [sta::find_scene $corner] $min_max]
}

# One SPEF read for each timing corner, as the final report reads it
proc eco::read_parasitics {spef corners} {
  if {![file exists $spef]} {
    error "eco: no parasitics file $spef"
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Worst setup slack at the setup corner, worst hold slack at the hold corner
# (ps), and the slew and capacitance violation counts over all corners
proc eco::figures {setup_corner hold_corner} {
  set setup [eco::worst_slack $setup_corner max]
  set hold [eco::worst_slack $hold_corner min]
  return [dict create \
    setup_ps [sta::format_time $setup 1] \
    hold_ps [sta::format_time $hold 1] \
    slew_violations [sta::max_slew_violation_count] \
    cap_violations [sta::max_capacitance_violation_count]]
}

# Instance name -> {master x y} of every instance
proc eco::cell_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }
  return $cells
}

# Net name -> sorted instance pins and ports of every signal net
proc eco::net_snapshot {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [eco::net_terms $net]
  }
  return $nets
}

proc eco::net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

# Cells that are new, or whose master or location changed, since a snapshot
proc eco::changed_cells {block before} {
  set added {}
  set resized {}
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $before $name] master x y
    lassign [$inst getLocation] new_x new_y
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $name
    } elseif {$new_x != $x || $new_y != $y} {
      lappend moved $name
    }
  }
  set removed {}
  dict for {name value} $before {
    if {[$block findInst $name] eq "NULL"} {
      lappend removed $name
    }
  }
  return [dict create added $added resized $resized moved $moved removed $removed]
}

# Signal nets whose pins changed or moved since the snapshots: new nets, nets
# whose pin list differs, and every net on a new, resized or moved cell
proc eco::changed_nets {block net_before cell_changes} {
  set changed [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $net_before $name] || [dict get $net_before $name] ne [eco::net_terms $net]} {
      dict set changed $name 1
    }
  }
  foreach kind {added resized moved} {
    foreach name [dict get $cell_changes $kind] {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set changed [$net getName] 1
        }
      }
    }
  }
  return [dict keys $changed]
}

# Every unchanged placed cell LOCKED, so that detailed placement moves only
# the listed cells; returns the locked cells for eco::unlock_cells
proc eco::lock_cells {block free_names} {
  set free [dict create]
  foreach name $free_names {
    dict set free $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco::unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Clock nets: the signal type that the tree builder sets
proc eco::clock_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  return $nets
}

# Clock nets stay as they are in repair: no buffer, no new pin. Returns
# their count.
proc eco::hold_clock_nets {block} {
  set count 0
  foreach net [eco::clock_nets $block] {
    set_dont_touch [get_nets [$net getName]]
    incr count
  }
  return $count
}

# Library cells matching the patterns that are not yet dont_use become
# dont_use; returns them for eco::free_cells. A pattern that matches no
# library cell stops the stage.
proc eco::bar_cells {patterns} {
  set barred {}
  foreach pattern $patterns {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] == 0} {
      error "eco: no library cell matches $pattern"
    }
    foreach cell $cells {
      if {![get_property $cell dont_use]} {
        lappend barred $cell
      }
    }
  }
  if {[llength $barred] > 0} {
    set_dont_use $barred
  }
  return $barred
}

proc eco::free_cells {cells} {
  if {[llength $cells] > 0} {
    unset_dont_use $cells
  }
}

# A cell with a pin on a clock net that repair resized takes its master of
# the snapshot back: its pin shapes then stay under the clock wire, which
# keeps its route. (dont_touch on such cells would also bar buffers before
# their data pins, which hold repair needs.) Returns the restored cells.
proc eco::restore_clock_cells {block cells_before} {
  set restored {}
  foreach net [eco::clock_nets $block] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![dict exists $cells_before $name] || [lsearch -exact $restored $name] >= 0} {
        continue
      }
      set master [lindex [dict get $cells_before $name] 0]
      if {[[$inst getMaster] getName] ne $master} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        lappend restored $name
      }
    }
  }
  return $restored
}

# Clock net name -> size of its wire encoding, or -1 without a wire
proc eco::clock_wires {block} {
  set wires [dict create]
  foreach net [eco::clock_nets $block] {
    set wire [$net getWire]
    dict set wires [$net getName] [expr {$wire eq "NULL" ? -1 : [$wire length]}]
  }
  return $wires
}

# Clock nets whose wire is gone or differs from a record of eco::clock_wires
proc eco::clock_wires_changed {block record} {
  set now [eco::clock_wires $block]
  set changed {}
  dict for {name size} $record {
    if {![dict exists $now $name] || [dict get $now $name] != $size} {
      lappend changed $name
    }
  }
  return $changed
}

# The wires of the named nets go; the global router then gives them new
# guides and the detailed router routes them. A clock net stops the stage.
proc eco::destroy_wires {block names} {
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      error "eco: the clock net $name would be routed again"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Signal nets with two or more pins and no wire
proc eco::unrouted_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Markers in a detailed router report: one "violation type" line each
proc eco::router_markers {report} {
  if {![file exists $report]} {
    error "eco: no router report $report"
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

proc eco::format_figures {label figures} {
  return [format "%-7s setup %8s ps  hold %8s ps  slew violations %5d  cap violations %5d" $label \
    [dict get $figures setup_ps] [dict get $figures hold_ps] \
    [dict get $figures slew_violations] [dict get $figures cap_violations]]
}

# Routing of the touched nets alone. Every routed net that the ECO did not
# touch, clock nets among them, lends its shapes to a special wire for the
# time of the route, and its own wire and guides wait detached, unchanged.
# The router then reads 1% of the guides, takes those shapes as fixed
# obstacles and can rip up none of them: no clock wire moves. Its first
# iteration still sweeps the whole die, and its memory is not lower for it.

# Shapes of a wire as {layer box} segments, {via x y} vias and patches
proc eco::wire_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set end $odb::dbWireDecoder_END_DECODE
  set after_point 0
  set layer ""
  set x 0
  set y 0
  while {[set op [$decoder next]] != $end} {
    set at [$decoder getJunctionId]
    switch $op {
      0 - 1 - 2 - 3 {
        # A new path, junction, short or virtual wire starts at its first point
        set after_point 0
        if {$op == 0 || $op == 2 || $op == 3} {
          set layer [$decoder getLayer]
        }
      }
      4 - 5 {
        lassign [$decoder getPoint] x y
        if {$after_point} {
          set shape [$wire getShape $at]
          set box [$shape getBox]
          lappend shapes [list rect [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set after_point 1
      }
      6 - 7 {
        if {$op == 6} {
          set via [$decoder getVia]
          set bottom [$via getBottomLayer]
          set top [$via getTopLayer]
        } else {
          set via [$decoder getTechVia]
          set bottom [$via getBottomLayer]
          set top [$via getTopLayer]
        }
        lappend shapes [list via $via $x $y]
        # The path goes on on the via's other layer
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
        set after_point 1
      }
      8 {
        set dx1 [$wire getData $at]
        set dy1 [$wire getData [expr {$at + 1}]]
        set dx2 [$wire getData [expr {$at + 2}]]
        set dy2 [$wire getData [expr {$at + 3}]]
        lappend shapes [list rect $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
      9 - 10 - 11 {
      }
      default {
        error "eco: wire opcode $op of [[$wire getNet] getName] is not read"
      }
    }
  }
  return $shapes
}

# Every routed signal net outside the named ones is held: returns the held
# nets' wires and guides by net name, for eco::release_wires
proc eco::hold_wires {block route_names} {
  set routed [dict create]
  foreach name $route_names {
    dict set routed $name 1
  }
  set held [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $routed [$net getName]]} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape [eco::wire_shapes $wire] {
      if {[lindex $shape 0] eq "rect"} {
        lassign $shape kind layer x1 y1 x2 y2
        odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
      } else {
        lassign $shape kind via x y
        odb::dbSBox_create $special $via $x $y NONE
      }
    }
    # The router reads the guides of every net, and those of a special net
    # stop it (DRT-0218): they wait beside the wire
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    dict set held [$net getName] [list $wire $guides]
  }
  return $held
}

# Held nets take their own wires back and are signal nets again
proc eco::release_wires {block held} {
  dict for {name record} $held {
    lassign $record wire guides
    set net [$block findNet $name]
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "eco: held net $name was routed"
    }
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
      set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $to_term
    }
  }
}
