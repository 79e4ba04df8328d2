# Synthesized netlist into the first database, with its cell report
set out $::env(FLOW_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $::env(FLOW_SCRIPTS)/reports.tcl

# Physical views: technology, cells of three flavours, macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
source $::env(FLOW_SCRIPTS)/libraries.tcl

# The hierarchical netlist is linked flat; instance names keep the hierarchy
read_verilog $out/1_synth.v
link_design ocmulgee_sdfec

source $::env(FLOW_SCRIPTS)/parasitics.tcl

report_cells_by_unit $out/reports/1_synth_cells_by_unit.txt
report_vt_share $out/reports/1_synth_vt_share.txt
write_db $out/1_synth.odb
