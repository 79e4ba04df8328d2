# OpenROAD's abstract of the routed block, and the facts that its post-pass
# needs: the outline, the supply straps on M8 and M9, and the layers that hold
# signal wiring.
#
# write_abstract_lef -bloat_occupied_layers gives the outline, every signal
# pin and the supply pins that the database holds (the M9 straps only), with
# one obstruction per used layer, M8 and M9 included and the implant layers
# too. abstract_lef_post.py turns the M8 and M9 straps into supply pin
# shapes and obstructs only the layers that carry signal wiring.
source [file join [file dirname [info script]] handoff_common.tcl]

set view abstract_lef
handoff_read_db $view HANDOFF_ODB
set raw_path [handoff_env $view HANDOFF_RAW_LEF]
set facts_path [handoff_env $view HANDOFF_LEF_FACTS]
file mkdir [file dirname $raw_path] [file dirname $facts_path]

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}
proc box_microns {box} {
  return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

write_abstract_lef -bloat_occupied_layers $raw_path

set facts [open $facts_path.new w]
puts $facts "# Facts of [$block getName] for the abstract's post-pass, in um"
puts $facts "die [box_microns [$block getDieArea]]"
puts $facts "core [box_microns [$block getCoreArea]]"

# Supply straps: the stripes of each power and ground net on M8 and M9, the
# layers that the chip joins the block from
set strap_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} {
        continue
      }
      puts $facts "strap [$net getName] [$net getSigType] $layer [box_microns $box]"
      incr strap_count
    }
  }
}
if {$strap_count == 0} {
  handoff_fail $view "no supply strap on M8 or M9"
}

# Layers that hold signal wiring, read from every routed net's wire
set signal_layers {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {1} {
    set item [$decoder next]
    if {$item == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$item in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                    $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      dict set signal_layers [[$decoder getLayer] getName] 1
    }
  }
}
if {[dict size $signal_layers] == 0} {
  handoff_fail $view "no routed signal wire"
}
puts $facts "signal_layers [lsort [dict keys $signal_layers]]"
close $facts
file rename -force $facts_path.new $facts_path
puts "handoff $view: $raw_path, $strap_count straps, signal layers [lsort [dict keys $signal_layers]]"
