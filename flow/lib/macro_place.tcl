# Macro placement: banks in a row on the north edge with a register channel
# between each pair, the first engine's stores against the first bank's back,
# the second engine's stores under the middle banks; then the keep-outs.
# Every figure comes from the block's floorplan file.

# Macros by master and instance pattern, in name order
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Snap a coordinate in um down to a grid
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Placement blockage in um; a partial one where max_density is above 0
proc keep_out {x0 y0 x1 y1 {max_density 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$max_density > 0} {
    $blockage setMaxDensity $max_density
  }
}

# Places the macros, makes the keep-outs and returns the regions for the
# floorplan report and the slice columns
proc place_macros {} {
  global bank_master bank_patterns bank_width bank_height store_master row_store_pattern \
    diag_store_pattern store_width store_height macro_track_pitch bank_orientations channel_width \
    bank_back_gap row_engine_pattern east_region_min_width store_gap row_store_orientation diag_store_orientations \
    channel_max_density site_width
  set track_pitch $macro_track_pitch
  set back_gap $bank_back_gap

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]

  set banks {}
  foreach pattern $bank_patterns {
    set found [find_macros $bank_master $pattern]
    if {[llength $found] != 1} {
      error "macro place: expected one $bank_master under $pattern, found [llength $found]"
    }
    lappend banks [lindex $found 0]
  }
  set row_stores [find_macros $store_master $row_store_pattern]
  set diag_stores [find_macros $store_master $diag_store_pattern]
  if {[llength $row_stores] != 2 || [llength $diag_stores] != 2} {
    error "macro place: expected two $store_master in each engine"
  }

  set bank_row_width [expr {4 * $bank_width + 2 * $channel_width + $back_gap}]

  # The first engine's area share sets where the bank row starts
  set row_area 0.0
  set logic_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set logic_area [expr {$logic_area + $area}]
    if {[string match $row_engine_pattern [$inst getName]]} {
      set row_area [expr {$row_area + $area}]
    }
  }
  set core_width [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]
  set store_area [expr {2 * $store_width * $store_height}]
  set free_area [expr {$core_width * $core_height - 4 * $bank_width * $bank_height - 4 * $store_area}]
  set row_free [expr {$free_area * $row_area / $logic_area}]
  set row_region_width [expr {($row_free + 2 * $store_area) / $core_height}]
  set east_width [expr {$core_width - $row_region_width - $bank_row_width}]
  if {$east_width < $east_region_min_width} {
    puts "macro place: east region of [format %.1f $east_width] um raised to [format %g $east_region_min_width] um"
    set row_region_width [expr {$core_width - $bank_row_width - $east_region_min_width}]
  }

  set bank_y [snap [expr {$core_y1 - $bank_height}] $track_pitch]
  set bank0_x [snap [expr {$core_x0 + $row_region_width}] $site_width]
  set bank1_x [expr {$bank0_x + $bank_width + $channel_width}]
  set bank2_x [expr {$bank1_x + $bank_width + $back_gap}]
  set bank3_x [expr {$bank2_x + $bank_width + $channel_width}]
  foreach bank $banks x [list $bank0_x $bank1_x $bank2_x $bank3_x] orientation $bank_orientations {
    place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation $orientation
  }

  # First engine's stores stacked against bank0's back, pins west to the engine
  set row_store_x [snap [expr {$bank0_x - $store_gap - $store_width}] $site_width]
  set row_store_y [snap [expr {$core_y1 - $store_height}] $track_pitch]
  foreach store $row_stores {
    place_macro -macro_name [$store getName] -location [list $row_store_x $row_store_y] -orientation $row_store_orientation
    set row_store_bottom $row_store_y
    set row_store_y [snap [expr {$row_store_y - $store_gap - $store_height}] $track_pitch]
  }

  # Second engine's stores under bank1 and bank2, pins toward the channels
  set diag_store_y [snap [expr {$bank_y - $store_gap - $store_height}] $track_pitch]
  set diag_xs [list [expr {$bank1_x + $store_gap}] \
                    [snap [expr {$bank2_x + $bank_width - $store_gap - $store_width}] $site_width]]
  foreach store $diag_stores x $diag_xs orientation $diag_store_orientations {
    place_macro -macro_name [$store getName] -location [list $x $diag_store_y] -orientation $orientation
  }

  # Macros stay where they are
  foreach inst [concat $banks $row_stores $diag_stores] {
    $inst setPlacementStatus FIRM
  }

  set regions [dict create \
    row_region_width $row_region_width east_width [expr {$core_x1 - $bank3_x - $bank_width}] \
    bank_y $bank_y channel_a [list [expr {$bank0_x + $bank_width}] $bank1_x] \
    channel_b [list [expr {$bank2_x + $bank_width}] $bank3_x]]

  # Keep-outs: hard in the gaps behind the macros, partial over the channels
  keep_out [expr {$bank1_x + $bank_width}] $bank_y $bank2_x $core_y1
  keep_out [expr {$row_store_x + $store_width}] $row_store_bottom $bank0_x $core_y1
  foreach channel {channel_a channel_b} {
    lassign [dict get $regions $channel] x0 x1
    keep_out $x0 $bank_y $x1 $core_y1 $channel_max_density
  }
  return $regions
}
