# Power of each standard cell of one workload at the typical corner, with its
# function (flow/reports/cell_function.tcl), its clock-network level and its
# unit, for the breakdown tables of power_breakdown.py. The session reads
# what power.tcl reads: the database, the TT Liberty files, the functional
# SDC, the extracted parasitics and the workload's VCD.
foreach name {POWER_ODB POWER_SDC POWER_SPEF POWER_VCD POWER_SCOPE BREAKDOWN_OUT FLOW_LIB FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power breakdown: $name is not set"
  }
}
foreach name {POWER_ODB POWER_SDC POWER_SPEF POWER_VCD} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    error "power breakdown: $name file $::env($name) is missing or empty"
  }
}
set reports_dir [file join [file dirname [info script]] .. reports]
source [file join $reports_dir report_common.tcl]
source [file join $reports_dir cell_function.tcl]

read_db $::env(POWER_ODB)
set block [ord::get_db_block]

set lib_dir $::env(FLOW_LIB)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
suppress_message STA 1111
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_TT_nldm_211120 INVBUF_%s_TT_nldm_220122 OA_%s_TT_nldm_211120
                 SIMPLE_%s_TT_nldm_211120 SEQ_%s_TT_nldm_220123} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

cell_function_init $block
set levels [cell_function_clock_levels $block clk]

# A clock-network cell that drives a register's or a macro's clock pin is a
# leaf of the tree
proc drives_sink_clock {inst} {
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    foreach load [[$out getNet] getITerms] {
      if {[$load getInst] eq $inst} {
        continue
      }
      set function [cell_function [$load getInst]]
      if {$function in {register macro} && [[$load getMTerm] getSigType] eq "CLOCK"} {
        return 1
      }
      if {$function eq "macro" && [$load isInputSignal] && [[$load getMTerm] getName] in {clk rclk wclk}} {
        return 1
      }
    }
  }
  return 0
}

set scene [sta::cmd_scene]
set out [open $::env(BREAKDOWN_OUT) w]
puts $out "instance\tmaster\tfunction\tlevel\tleaf\tunit\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach inst [$block getInsts] {
  set function [cell_function $inst]
  if {$function eq ""} {
    error "power breakdown: [$inst getName] has no Liberty cell"
  }
  if {$function in {tap fill decap}} {
    continue
  }
  set name [$inst getName]
  set sta_inst [get_cells -quiet $name]
  if {$sta_inst eq ""} {
    error "power breakdown: $name is not in the timing graph"
  }
  set power [sta::instance_power $sta_inst $scene]
  set level [expr {[dict exists $levels $name] ? [dict get $levels $name] : 0}]
  set leaf [expr {$function eq "clock_tree" ? [drives_sink_clock $inst] : 0}]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top_level"}]
  set row [list $name [[$inst getMaster] getName] $function $level $leaf $unit]
  foreach part $power {
    lappend row [format %.9f [expr {$part * 1e3}]]
  }
  puts $out [join $row "\t"]
}
close $out
puts "power breakdown: written to $::env(BREAKDOWN_OUT)"
