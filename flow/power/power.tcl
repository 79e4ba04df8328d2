# Power of one workload at the typical corner, from the VCD of its window.
# Standard cells and macros are summed apart, each instance by its master's LEF class.
foreach name {POWER_ODB POWER_SDC POWER_VCD POWER_SCOPE POWER_WORKLOAD POWER_RESULT FLOW_LIB FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power: $name is not set"
  }
}
foreach name {POWER_ODB POWER_SDC POWER_VCD} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    error "power: $name file $::env($name) is missing or empty"
  }
}
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set workload $::env(POWER_WORKLOAD)
set result $::env(POWER_RESULT)
set details [file rootname $result]

read_db $::env(POWER_ODB)

# Typical corner, as sign-off's power check: the kit's TT files of every flavour,
# 0.7 V and 25 C, and the macros' only views, which are typical too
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

# Extracted parasitics for the report; estimates from placement only while
# the routed database does not exist yet
if {$spef ne ""} {
  if {![file isfile $spef] || [file size $spef] == 0} {
    error "power: parasitics file $spef is missing or empty"
  }
  read_spef $spef
  set parasitics "extracted $spef"
} else {
  source $::env(FLOW_SETUP)
  set_block_parasitics
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# Annotation of every pin
report_activity_annotation -report_unannotated > $details.annotation.txt
set annotated ""
set unannotated ""
set unannotated_pins {}
set in_list 0
set file [open $details.annotation.txt]
while {[gets $file line] >= 0} {
  if {[regexp {^vcd\s+(\d+)$} $line -> count]} {
    set annotated $count
  } elseif {[regexp {^unannotated\s+(\d+)$} $line -> count]} {
    set unannotated $count
  } elseif {$line eq "Unannotated pins:"} {
    set in_list 1
  } elseif {$in_list && [regexp {^\s+(\S+)$} $line -> pin]} {
    dict set unannotated_pins $pin 1
  } elseif {[string trim $line] ne ""} {
    error "power: unparsed line in the annotation report: $line"
  }
}
close $file
if {$annotated eq "" || $unannotated eq ""} {
  error "power: no annotation counts in $details.annotation.txt"
}

# Registers, and the clock gates and tree cells found as drivers of clock nets
set checked_cells {}
foreach cell [all_registers -cells] {
  dict set checked_cells [get_full_name $cell] $cell
}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
    dict set checked_cells [get_full_name [$pin instance]] [$pin instance]
  }
}
set register_pins 0
set register_unannotated 0
foreach cell [dict values $checked_cells] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ni {input output}} { continue }
    incr register_pins
    if {[dict exists $unannotated_pins [get_full_name $pin]]} {
      incr register_unannotated
    }
  }
}

# Macros by LEF class BLOCK; everything else is a standard cell
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}

set scene [sta::cmd_scene]
set standard {0.0 0.0 0.0 0.0}
set macro {0.0 0.0 0.0 0.0}
set macro_count 0
set standard_count 0
set units {}
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst $scene]
  if {[dict exists $macro_masters [[$inst cell] name]]} {
    set macro [lmap sum $macro part $power {expr {$sum + $part}}]
    incr macro_count
  } else {
    set standard [lmap sum $standard part $power {expr {$sum + $part}}]
    incr standard_count

    # Standard-cell power by top-level unit; the clock tree and the buffers that
    # the flow adds sit at the top level
    set name [get_full_name $inst]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top_level"}]
    dict set units $unit [expr {([dict exists $units $unit] ? [dict get $units $unit] : 0.0) + [lindex $power 3]}]
  }
}

# OpenSTA's own groups, as a cross-check of the split
report_power -digits 6 > $details.report_power.txt
set groups [sta::design_power $scene]

proc milliwatts {watts} {
  return [format %.6f [expr {$watts * 1e3}]]
}

set out [open $result w]
puts $out "workload $workload"
puts $out "database $::env(POWER_ODB)"
puts $out "parasitics $parasitics"
puts $out "corner typical 0.7 V 25 C"
puts $out "vcd $::env(POWER_VCD)"
puts $out "pins_annotated $annotated"
puts $out "pins_unannotated $unannotated"
puts $out "register_clock_pins $register_pins"
puts $out "register_clock_pins_unannotated $register_unannotated"
puts $out "standard_cells $standard_count"
puts $out "macros $macro_count"
foreach {name index} {internal 0 switching 1 leakage 2 total 3} {
  puts $out "standard_${name}_mw [milliwatts [lindex $standard $index]]"
}
foreach {name index} {internal 0 switching 1 leakage 2 total 3} {
  puts $out "macro_${name}_mw [milliwatts [lindex $macro $index]]"
}
foreach {name offset} {design 0 sequential 4 combinational 8 clock 12 macro 16 pad 20} {
  puts $out "group_${name}_mw [milliwatts [lindex $groups [expr {$offset + 3}]]]"
}
foreach {unit watts} [lsort -stride 2 -index 1 -real -decreasing $units] {
  puts $out "unit $unit [milliwatts $watts]"
}
close $out
puts "power: $workload written to $result"
