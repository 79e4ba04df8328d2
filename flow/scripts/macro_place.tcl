# Banks in a row on the north edge, in-flight stores beside their engines
#
# Both macro kinds have every signal pin on the west edge in R0 (M4), so R0
# faces the pins west and MY faces them east.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macros by master and hierarchy
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Snap a coordinate in um down to the placement grid
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

set banks {}
foreach index {0 1 2 3} {
  set found [find_macros fakeram_256x128 u_bank$index/*]
  if {[llength $found] != 1} {
    error "macro place: expected one fakeram_256x128 under u_bank$index, found [llength $found]"
  }
  lappend banks [lindex $found 0]
}
set row_stores [find_macros fakeregfile_64x64 u_row/*]
set diag_stores [find_macros fakeregfile_64x64 u_diag/*]
if {[llength $row_stores] != 2 || [llength $diag_stores] != 2} {
  error "macro place: expected two fakeregfile_64x64 in each engine"
}

set bank_width 16.72
set bank_height 84.0
set store_width 8.36
set store_height 28.0
set site_width 0.054

# Macro y on the 48 nm M4 track grid, so that every M4 pin sits on a track
set track_pitch 0.048

# Bank row: bank0 > channel_a < bank1 | bank2 > channel_b < bank3
# The channels hold the read, rotator and write-data register columns.
set channel_width 14.04
set back_gap 2.16
set bank_row_width [expr {4 * $bank_width + 2 * $channel_width + $back_gap}]

# Row engine area share sets where the bank row starts
set row_area 0.0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set logic_area [expr {$logic_area + $area}]
  if {[string match u_row/* [$inst getName]]} {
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
if {$east_width < 10.0} {
  puts "macro place: east region of [format %.1f $east_width] um raised to 10 um"
  set row_region_width [expr {$core_width - $bank_row_width - 10.0}]
}

set bank_y [snap [expr {$core_y1 - $bank_height}] $track_pitch]
set bank0_x [snap [expr {$core_x0 + $row_region_width}] $site_width]
set bank1_x [expr {$bank0_x + $bank_width + $channel_width}]
set bank2_x [expr {$bank1_x + $bank_width + $back_gap}]
set bank3_x [expr {$bank2_x + $bank_width + $channel_width}]
set bank_places [list \
  [list $bank0_x MY] [list $bank1_x R0] [list $bank2_x MY] [list $bank3_x R0]]
foreach bank $banks place $bank_places {
  lassign $place x orientation
  place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation $orientation
}

# Row engine stores stacked against bank0's back, pins west to the engine
set store_gap 2.16
set row_store_x [snap [expr {$bank0_x - $store_gap - $store_width}] $site_width]
set row_store_y [snap [expr {$core_y1 - $store_height}] $track_pitch]
foreach store $row_stores {
  place_macro -macro_name [$store getName] -location [list $row_store_x $row_store_y] -orientation R0
  set row_store_bottom $row_store_y
  set row_store_y [snap [expr {$row_store_y - $store_gap - $store_height}] $track_pitch]
}

# Diagonal engine stores under bank1 and bank2, pins toward the channels
set diag_store_y [snap [expr {$bank_y - $store_gap - $store_height}] $track_pitch]
set diag_places [list [list [expr {$bank1_x + $store_gap}] R0] \
                      [list [snap [expr {$bank2_x + $bank_width - $store_gap - $store_width}] $site_width] MY]]
foreach store $diag_stores place $diag_places {
  lassign $place x orientation
  place_macro -macro_name [$store getName] -location [list $x $diag_store_y] -orientation $orientation
}

# Macros stay where they are
foreach inst [concat $banks $row_stores $diag_stores] {
  $inst setPlacementStatus FIRM
}

# Regions for the floorplan report and the slice script
set floorplan_regions [dict create \
  row_region_width $row_region_width east_width [expr {$core_x1 - $bank3_x - $bank_width}] \
  bank_y $bank_y channel_a [list [expr {$bank0_x + $bank_width}] $bank1_x] \
  channel_b [list [expr {$bank2_x + $bank_width}] $bank3_x]]

# Keep-outs
# The gaps behind the macros are too narrow for taps, so no cell goes there.
# Channels keep half their area free for the hold buffers that every macro
# input needs later (about five an input).
proc keep_out {x0 y0 x1 y1 {max_density 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$max_density > 0} {
    $blockage setMaxDensity $max_density
  }
}

set channel_density 50
keep_out [expr {$bank1_x + $bank_width}] $bank_y $bank2_x $core_y1
keep_out [expr {$row_store_x + $store_width}] $row_store_bottom $bank0_x $core_y1
foreach channel {channel_a channel_b} {
  lassign [dict get $floorplan_regions $channel] x0 x1
  keep_out $x0 $bank_y $x1 $core_y1 $channel_density
}
