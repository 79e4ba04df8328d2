# Slices stage: registers of each bit slice in columns at the height of
# their bank read pin, FIRM, so that placement and repair leave them where
# this script puts them. The block's floorplan file names the registers,
# the banks, the channels and the column figures.
#
# Each bank's read registers stand in a column against its pin edge, one in
# the row of its read pin. Between the two banks of a channel, the rotator
# register and the engine input register stand in two columns, a third and
# two thirds across; each channel holds one nibble of every byte.
source $::env(FLOW_LIB_DIR)/flow.tcl
source $::env(FLOW_BLOCK)/floorplan.tcl

read_db $out/2_floorplan.odb
read_block_libraries
set_block_parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bit index from a register name such as rot_q[17]_reg (brackets escaped in the database)
proc bit_of {name} {
  if {![regexp {\[(\d+)\\?\][^\[]*$} $name -> bit]} {
    error "slices: no bit index in $name"
  }
  return $bit
}

# Registers of a unit by name, one for each bit
proc find_registers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_flop [$inst getMaster]] && [string match $pattern [$inst getName]]} {
      dict set found [bit_of [$inst getName]] $inst
    }
  }
  if {[dict size $found] != $::slice_bits} {
    error "slices: $pattern matches [dict size $found] registers, expected $::slice_bits"
  }
  return $found
}

# Read registers of a bank: the flops whose D pin is on a read pin's net
proc find_read_registers {macro} {
  set found {}
  for {set bit 0} {$bit < $::slice_bits} {incr bit} {
    set net [[$macro findITerm $::slice_bank_read_pin\[$bit\]] getNet]
    if {$net eq "NULL"} {
      error "slices: [$macro getName] $::slice_bank_read_pin\[$bit\] is not connected"
    }
    foreach load [$net getITerms] {
      if {[is_flop [[$load getInst] getMaster]] && [[$load getMTerm] getName] eq "D"} {
        dict set found $bit [$load getInst]
      }
    }
    if {![dict exists $found $bit]} {
      error "slices: no register on [$macro getName] $::slice_bank_read_pin\[$bit\]"
    }
  }
  return $found
}

# Registers under a unit that a register's output reaches within the
# block's search depth: the engine's input register behind the rotator
proc find_loads {source_inst pattern} {
  set frontier [list $source_inst]
  set found {}
  for {set depth 0} {$depth < $::slice_engine_input_depth} {incr depth} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set load_inst [$load getInst]
          if {[is_flop [$load_inst getMaster]]} {
            if {[string match $pattern [$load_inst getName]] && [[$load getMTerm] getName] eq "D"} {
              lappend found $load_inst
            }
          } elseif {![[$load_inst getMaster] isBlock]} {
            lappend next $load_inst
          }
        }
      }
    }
    if {[llength $found] > 0} {
      return [lsort -unique $found]
    }
    set frontier [lsort -unique $next]
  }
  return {}
}

set rotator [find_registers $slice_rotator_pattern]
set engine_inputs {}
dict for {bit inst} $rotator {
  set loads [find_loads $inst $slice_engine_input_pattern]
  if {[llength $loads] != 1} {
    error "slices: rotator bit $bit reaches [llength $loads] registers of $slice_engine_input_pattern"
  }
  dict set engine_inputs $bit [lindex $loads 0]
}

# Bank macros and their read pins
proc macro_of {bank} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $::slice_bank_prefix$bank/* [$inst getName]]} {
      return $inst
    }
  }
  error "slices: no macro under $::slice_bank_prefix$bank"
}

proc pin_height {macro pin} {
  set box [[$macro findITerm $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Row that holds a height, and the first free site from a column outward
proc row_at {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax] && $x * $dbu >= [$box xMin] && $x * $dbu < [$box xMax]} {
      return $row
    }
  }
  error "slices: no row at ([format %.3f $x], [format %.3f $y])"
}

set occupied {}
proc overlaps {x0 x1 row_y} {
  foreach interval [dict get $::occupied $row_y] {
    lassign $interval a b
    if {$x0 < $b - 1e-6 && $x1 > $a + 1e-6} {
      return 1
    }
  }
  return 0
}

# Fixed cells already in the rows: taps and end caps
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isFixed]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}

set plan {}
proc place_register {inst x y step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set row [row_at $x $y]
  set row_box [$row getBBox]
  set row_y [$row_box yMin]
  if {![dict exists $::occupied $row_y]} {
    dict set ::occupied $row_y {}
  }

  # Snap to the row's sites, then step past taps and registers already placed
  set origin [expr {[$row_box xMin] / double($dbu)}]
  set x [expr {$origin + round(($x - $origin) / $::site_width) * $::site_width}]
  while {[overlaps $x [expr {$x + $width}] $row_y]} {
    set x [expr {$x + $step * $::site_width}]
  }
  if {$x * $dbu < [$row_box xMin] || ($x + $width) * $dbu > [$row_box xMax]} {
    error "slices: [$inst getName] runs out of its row"
  }
  dict lappend ::occupied $row_y [list $x [expr {$x + $width}]]

  $inst setOrient [$row getOrient]
  $inst setLocation [expr {round($x * $dbu)}] $row_y
  $inst setPlacementStatus FIRM
  lappend ::plan [list [$inst getName] [format %.3f $x] [format %.3f [expr {$row_y / double($dbu)}]]]
}

# Columns: read registers against each bank's pin edge, rotator and engine
# input columns between them, a third and two thirds across the channel
foreach channel_banks $slice_channels {
  lassign $channel_banks west east nibble
  set west_macro [macro_of $west]
  set east_macro [macro_of $east]
  set west_edge [expr {[[$west_macro getBBox] xMax] / double($dbu)}]
  set east_edge [expr {[[$east_macro getBBox] xMin] / double($dbu)}]
  set first [expr {$west_edge + $slice_halo}]
  set last [expr {$east_edge - $slice_halo - $slice_flop_width}]
  set rotator_column [expr {$first + ($last - $first) / 3.0}]
  set input_column [expr {$first + 2.0 * ($last - $first) / 3.0}]

  dict for {bit inst} [find_read_registers $west_macro] {
    set pin_y [pin_height $west_macro $slice_bank_read_pin\[$bit\]]
    place_register $inst $first $pin_y 1
  }
  dict for {bit inst} [find_read_registers $east_macro] {
    set pin_y [pin_height $east_macro $slice_bank_read_pin\[$bit\]]
    place_register $inst $last $pin_y -1
  }
  for {set bit 0} {$bit < $slice_bits} {incr bit} {
    if {($bit % 8) / 4 * 4 != $nibble} {
      continue
    }
    set pin_y [pin_height $west_macro $slice_bank_read_pin\[$bit\]]
    place_register [dict get $rotator $bit] $rotator_column $pin_y 1
    place_register [dict get $engine_inputs $bit] $input_column $pin_y 1
  }
}

# Planned sites for the slice report
set channel [open $out/3_slices_plan.txt w]
puts $channel "# instance x_um y_um"
foreach entry $plan {
  puts $channel [join $entry " "]
}
close $channel
puts "slices: [llength $plan] registers placed"

write_db $out/3_slices.odb
