# ocmulgee_sdfec scan shift mode, in ps and fF

# Clocks
# The tester shifts both domains' chains at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank and in-flight store macros have only a typical view, so they take
# twice the derate of the kit's cells.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Test controls
# Shift mode selects the scan path in every flop, bypasses the reset
# synchronizers and holds the clock gates open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Reset
# The tester holds rst_n high through shift. With scan_en = 1 no register
# takes its synchronous reset, and the reset synchronizers stay released.
set_case_analysis 1 [get_ports rst_n]

source /opt/signoff/sdc.tcl

# Stream ports and test controls
# rst_n, test_mode and scan_en are held by case analysis. Their delays only
# give every port of this mode its budget.
set clk_outside [at_mean_arrival clk]
set clk_inputs [get_ports {in_* rst_n test_mode scan_en}]
set_input_delay {*}$clk_outside -max 3000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 3000 [get_ports out_*]
set_output_delay {*}$clk_outside -min 0 [get_ports out_*]

# Ring ports
set ring_inputs [get_ports {ring_si ring_shift ring_upd}]
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 3000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3000 [get_ports ring_so]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_so]

# Scan ports
# Each chain holds one clock domain, so each scan port is timed against the
# clock of the register that it reaches. Before the chains are stitched the
# ports reach no register and take clk.
set ::ring_register_pins {}
foreach pin [concat [all_registers -clock ring_clk -data_pins] [all_registers -clock ring_clk -output_pins]] {
    lappend ::ring_register_pins [get_full_name $pin]
}

proc reaches_ring {pins} {
    foreach pin $pins {
        if {[get_full_name $pin] in $::ring_register_pins} { return 1 }
    }
    return 0
}

foreach port [get_ports scan_in*] {
    set outside $clk_outside
    if {[reaches_ring [get_fanout -from $port -endpoints_only -flat]]} { set outside $ring_outside }
    set_input_delay {*}$outside -max 3000 $port
    set_input_delay {*}$outside -min 0 $port
}

foreach port [get_ports scan_out*] {
    set outside $clk_outside
    if {[reaches_ring [get_fanin -to $port -flat]]} { set outside $ring_outside }
    set_output_delay {*}$outside -max 3000 $port
    set_output_delay {*}$outside -min 0 $port
}

# Crossings between clk and ring_clk
# u_ring holds every ring_clk register of the configuration ring and
# u_ring_core every clk register that the ring reads or writes, so each path
# between the two is a crossing. A module without registers stops the SDC.
proc module_registers {module} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[string match $module/* [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        error "crossing: no register under $module"
    }
    return $found
}

set ring_registers [module_registers u_ring]
set core_registers [module_registers u_ring_core]

# Every crossing is bounded to one clk period, 1000 ps, with no hold check.
# Each toggle passes two synchronizer flops before the qualified load, so
# data that settles within 1000 ps of its toggle is stable at the load edge.

# Ring to core: the shadow register, qualified by the synchronized request,
# and the request toggle into its synchronizer
set_max_delay 1000 -ignore_clock_latency -from $ring_registers -to $core_registers
set_false_path -hold -from $ring_registers -to $core_registers

# Core to ring: the status holding register and the configuration in force,
# qualified by the synchronized acknowledge, and the acknowledge toggle into
# its synchronizer
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to $ring_registers
set_false_path -hold -from $core_registers -to $ring_registers
