# Stream in on the west edge, stream out on the east edge, ring, reset and test on the south edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Bus bits in index order, so lane l's pins lie together
proc bit_order {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a index_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b index_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {($index_a eq "" ? -1 : $index_a) - ($index_b eq "" ? -1 : $index_b)}]
}

set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    clk {}
    in_* { lappend west $name }
    out_* { lappend east $name }
    ring_* - rst_n - test_mode - scan_* { lappend south $name }
    default { error "pin place: no edge for port $name" }
  }
}
set west [lsort -command bit_order $west]
set east [lsort -command bit_order $east]
set south [lsort -command bit_order $south]

# Clock at the middle of the south edge, on M5
# The location is the pin's centre, so it sits half the pin's length inside the die.
set clock_length 0.240
set clock_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set clock_y [expr {[$die yMin] / double($dbu) + $clock_length / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $clock_y] -pin_size [list 0.024 $clock_length]

# Signals stay on M4 (edges east and west) and M5 (south)
set_io_pin_constraint -region left:* -pin_names $west -group -order
set_io_pin_constraint -region right:* -pin_names $east -group -order
set_io_pin_constraint -region bottom:* -pin_names $south -group -order
place_pins -hor_layers M4 -ver_layers M5

puts "pin place: [llength $west] west, [llength $east] east, [expr {[llength $south] + 1}] south"
