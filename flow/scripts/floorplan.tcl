# Floorplan: scan flops, outline, macros, pins, taps and power grid
set out $::env(FLOW_OUT)
set scripts $::env(FLOW_SCRIPTS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $scripts/reports.tcl

read_db $out/1_synth.odb
source $scripts/libraries.tcl
source $scripts/parasitics.tcl

# Scan flops first, so that the outline includes their area
set synth_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[is_logic_cell $master]} {
    set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
}
source $scripts/scan_swap.tcl

# Outline
# The core holds cells, taps and the eight macros at 54% utilization and is
# 1.4 times as wide as tall. Taps are estimated at one per 25 um of row plus
# two end caps; the report gives the count placed.
set utilization 0.54
set aspect 1.4
set core_margin 1.08
set site_width 0.054
set row_height 0.27
set tap_area [expr {0.108 * 0.27}]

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
set estimate_height [expr {sqrt(($cell_area + $macro_area) / $utilization / $aspect)}]
set estimate_taps [expr {round($estimate_height / $row_height) * (int(ceil($aspect * $estimate_height / 25.0)) + 2)}]
set needed_area [expr {$cell_area + $macro_area + $estimate_taps * $tap_area}]
set core_area [expr {$needed_area / $utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($aspect * $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macros and keep-outs, then pins
source $scripts/macro_place.tcl
source $scripts/pin_place.tcl

# Taps and end caps; rows stop 2 um short of the macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

source $scripts/power_grid.tcl

# Reports
set taps 0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    incr taps
  }
}
set channel [open $out/reports/2_floorplan_outline.txt w]
puts $channel [format "synthesized cell area      %10.1f um2" $synth_area]
puts $channel [format "cell area with scan flops  %10.1f um2" $cell_area]
puts $channel [format "macro area (8 macros)      %10.1f um2" $macro_area]
puts $channel [format "tap estimate               %10d taps, %.1f um2" $estimate_taps [expr {$estimate_taps * $tap_area}]]
puts $channel [format "core area at %.0f%%          %10.1f um2" [expr {100 * $utilization}] $core_area]
puts $channel [format "core                       %10.3f x %.3f um (%d rows)" $core_width $core_height [expr {round($core_height / $row_height)}]]
puts $channel [format "die                        %10.3f x %.3f um, margin %.2f um" $die_width $die_height $core_margin]
puts $channel [format "aspect                     %10.3f" [expr {$core_width / $core_height}]]
puts $channel [format "taps placed                %10d" $taps]
dict for {key value} $floorplan_regions {
  puts $channel [format "%-26s %s" $key $value]
}
close $channel
report_utilization $out/reports/2_floorplan_utilization.txt

write_db $out/2_floorplan.odb
