# Pin placement: each signal port on the side that the block's pin table
# gives it, in bit order; the clock port at the middle of the south edge

# Bus bits in index order, so lane l's pins lie together
proc bit_order {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a index_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b index_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {($index_a eq "" ? -1 : $index_a) - ($index_b eq "" ? -1 : $index_b)}]
}

proc place_block_pins {} {
  global pin_sides clock_port clock_pin_layer clock_pin_width clock_pin_length \
    pin_horizontal_layers pin_vertical_layers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  set sides [dict create left {} right {} bottom {} top {}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq $clock_port} {
      continue
    }
    set side ""
    foreach {pattern pattern_side} $pin_sides {
      if {[string match $pattern $name]} {
        set side $pattern_side
        break
      }
    }
    if {$side eq ""} {
      error "pin place: no edge for port $name"
    }
    dict lappend sides $side $name
  }

  # The location is the clock pin's centre, so it sits half the pin's length
  # inside the die. The centre stands on a track of the pin's layer: off the
  # track (DRT-0422), the router reached the clock pin only from the side, and
  # an ECO's reroute that ripped up the clock net there could not join it
  # again (DRT-0206).
  set clock_x [nearest_track_x $clock_pin_layer [expr {([$die xMin] + [$die xMax]) / 2}]]
  set clock_x [expr {$clock_x / double($dbu)}]
  set clock_y [expr {[$die yMin] / double($dbu) + $clock_pin_length / 2.0}]
  place_pin -pin_name $clock_port -layer $clock_pin_layer -location [list $clock_x $clock_y] \
    -pin_size [list $clock_pin_width $clock_pin_length]

  foreach side {left right bottom top} {
    set names [lsort -command bit_order [dict get $sides $side]]
    dict set sides $side $names
    if {[llength $names]} {
      set_io_pin_constraint -region $side:* -pin_names $names -group -order
    }
  }
  place_pins -hor_layers $pin_horizontal_layers -ver_layers $pin_vertical_layers

  puts "pin place: [llength [dict get $sides left]] west, [llength [dict get $sides right]] east,\
    [expr {[llength [dict get $sides bottom]] + 1}] south"
}

# The x of the track of an upright layer nearest x, in database units
proc nearest_track_x {layer_name x} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "pin place: no track grid on $layer_name"
  }
  set nearest ""
  foreach track [$grid getGridX] {
    if {$nearest eq "" || abs($track - $x) < abs($nearest - $x)} {
      set nearest $track
    }
  }
  if {$nearest eq ""} {
    error "pin place: no upright tracks on $layer_name"
  }
  return $nearest
}
