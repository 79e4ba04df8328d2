# Liberty views and wire parasitics of the asap7 kit, read in every OpenROAD stage
set lib_dir $::env(FLOW_LIB)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl

# The FF file of the RVT SIMPLE group holds a later library whose XOR and
# half-adder arcs differ from the other corners; the warnings are noise
suppress_message STA 1111

# Slow corner for setup and repair, fast corner for hold
define_corners slow fast
set corner_files {slow SS fast FF}
foreach {corner kit_corner} $corner_files {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120
                   SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $kit_corner].lib
    }
  }

  # The macros have one typical view; the SDC derates it
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}
