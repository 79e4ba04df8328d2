# Floorplan stage: scan flops, outline, macros, pins, taps and power grid
source $::env(FLOW_LIB_DIR)/flow.tcl
source $::env(FLOW_BLOCK)/floorplan.tcl
source $::env(FLOW_LIB_DIR)/scan_swap.tcl
source $::env(FLOW_LIB_DIR)/macro_place.tcl
source $::env(FLOW_LIB_DIR)/pin_place.tcl
source $::env(FLOW_LIB_DIR)/power_grid.tcl

read_db $out/1_synth.odb
read_block_libraries
set_block_parasitics

# Scan flops first, so that the outline includes their area
set synth_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[is_logic_cell $master]} {
    set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
}
swap_scan_flops $scan_enable_port $scan_swap_regexp $scan_swap_master $scan_kept_pattern

# Outline: the block's fixed core and margin
set core_width $outline_core_width
set core_height $outline_core_height
set core_margin $outline_core_margin
set tap_area [expr {$tap_width * $row_height}]

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[is_logic_cell $master]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $track_script

# Macros and keep-outs, then pins
set floorplan_regions [place_macros]
place_block_pins

# Taps and end caps, clear of the macros by the halo
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $tap_halo -halo_width_y $tap_halo

build_power_grid

# Reports
set taps 0
foreach inst [$block getInsts] {
  if {[string match $report_tap_pattern [[$inst getMaster] getName]]} {
    incr taps
  }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_area}]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
set channel [open $reports/2_floorplan_outline.txt w]
puts $channel [format "synthesized cell area      %10.1f um2" $synth_area]
puts $channel [format "cell area with scan flops  %10.1f um2" $cell_area]
puts $channel [format "%-26s %10.1f um2" "macro area ($macro_count macros)" $macro_area]
puts $channel [format "core area                  %10.1f um2" $core_area]
puts $channel [format "starting utilization       %10.2f%% (cells, scan flops, macros, %d taps)" [expr {100 * $utilization}] $taps]
puts $channel [format "core                       %10.3f x %.3f um (%d rows)" $core_width $core_height [expr {round($core_height / $row_height)}]]
puts $channel [format "die                        %10.3f x %.3f um, margin %.2f um" $die_width $die_height $core_margin]
puts $channel [format "aspect                     %10.3f" [expr {$core_width / $core_height}]]
puts $channel [format "taps placed                %10d" $taps]
dict for {key value} $floorplan_regions {
  puts $channel [format "%-26s %s" $key $value]
}
close $channel
report_utilization $reports/2_floorplan_utilization.txt
lassign $outline_utilization_range utilization_low utilization_high
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  error [format "floorplan: starting utilization %.2f%% is outside %.0f%% to %.0f%% in the fixed outline" \
    [expr {100 * $utilization}] [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]
}

write_db $out/2_floorplan.odb
