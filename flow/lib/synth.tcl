# Synthesis of the block onto the kit at the synthesis corner (Yosys)
yosys -import

set out $::env(FLOW_OUT)
source $::env(FLOW_BLOCK)/setup.tcl
set top $block_top

# Cell libraries of the synthesis flavours, the flop library first in the list
set cell_libs {}
foreach vt $synth_vts {
  foreach group $library_groups {
    lappend cell_libs [block_liberty_file $group $vt $synth_kit_corner]
  }
}
set flop_lib [block_liberty_file $synth_flop_group $synth_flop_vt $synth_kit_corner]
set macro_libs {}
foreach macro $macro_masters {
  lappend macro_libs $block_lib_dir/$macro.lib
}

# Cells that no mapper may pick
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend liberty_args -liberty $lib
}

# Kit cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# RTL
read_slang -f $::env(RTL_FILE_LIST) --top $top -G NLRP=$::env(NLRP) \
  --keep-hierarchy --ignore-assertions
hierarchy -check -top $top
setattr -unset init

# Coarse synthesis, every module kept for placement regions and reports
synth -top $top -run :fine
keep_hierarchy

# Fine synthesis with the block's carry map in place of an adder map
synth -top $top -run fine: -noabc -extra-map $synth_carry_map
opt -purge

# Register cells take the names of the wires they drive; a register that
# drives a port directly takes the port's name
set register_types {t:$_DFF* t:$_SDFF* t:$_ALDFF* t:$_DLATCH*}
yosys rename -wire -suffix _reg {*}$register_types

# Registers whose values reach no output port, macro or used register.
# The module boundaries keep them; the flattened RTL has none of them.
# Kept, they would go into the scan chains, whose cells keep the scan input
# in the next-state function even with scan_en at 0.
source $::env(FLOW_LIB_DIR)/synth_dead_registers.tcl
remove_dead_registers $top $register_types $out/reports/1_synth_dead_registers.txt

# Constants across module boundaries
# Each module stands for one instance, so a constant that a parent drives
# into a port (a sorter's fixed positions, a macro's write mask, an output
# tied where an unread register was removed) can be pushed into the module
# and folded there. Left at the boundary, such a constant became one tie cell
# driving 92 inputs, far over the slew limit. Registers that the folding
# rebuilds take their wires' names again.
opt_hier
opt
opt_hier
opt
yosys rename -wire -suffix _reg {*}$register_types

# Latches and flops
techmap -map $synth_latch_map
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Logic mapping for delay at the clock period
setundef -zero
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth_abc_driver"
puts $channel "set_load $synth_abc_load"
close $channel
abc -script $synth_abc_script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $clock_period_ps

# Clean netlist for OpenROAD
splitnets
opt_clean -purge
# One tie cell for each constant input, placed by its load
hilomap -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
remove_unread_ties $top [list t:[lindex $synth_tie_high 0] t:[lindex $synth_tie_low 0]] \
  $out/reports/1_synth_unread_ties.txt
insbuf -buf {*}$synth_buffer
check -assert -mapped

tee -o $out/reports/1_synth_stat.txt stat {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
