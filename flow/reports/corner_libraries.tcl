# Liberty views of one corner, the same files that the block set-up's
# read_block_libraries reads for it. The clock report loads one corner a session, so that no
# latency mixes two corners.
proc read_corner_libraries {corner} {
  set kit_corners {slow SS fast FF}
  if {![dict exists $kit_corners $corner]} {
    report_fail clock_skew "corner $corner is neither slow nor fast"
  }
  set kit_corner [dict get $kit_corners $corner]
  set lib_dir $::env(FLOW_LIB)
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  suppress_message STA 1111

  define_corners $corner
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120
                   SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123} {
      set path $lib_dir/asap7sc7p5t_[format $group $vt $kit_corner].lib
      if {![file isfile $path]} {
        report_fail clock_skew "$path does not exist"
      }
      read_liberty -corner $corner $path
    }
  }

  # The macros have one typical view; the SDC derates it
  foreach macro {fakeram_256x128 fakeregfile_64x64} {
    if {![file isfile $lib_dir/$macro.lib]} {
      report_fail clock_skew "$lib_dir/$macro.lib does not exist"
    }
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
