# ocmulgee_sdfec, mode func: constraints at the block's ports, in ps and fF
# Derived from flow/constraints/ocmulgee_sdfec_func.sdc on the routed block of run lp.
#
# Port budgets count from the mean clock arrival at the block's registers
# (the SDC's at_mean_arrival), here written against the clock alone. The
# mean arrival after the clock port, from the extracted parasitics:
#   clk at slow: 266.2 ps
#   clk at fast: 168.2 ps
#   ring_clk at slow: 116.2 ps
#   ring_clk at fast: 71.6 ps
# Reference register of clk in the block: u_diag/u_rel/sum_lrp_mag[11]_reg/CLK
# Reference register of ring_clk in the block: u_ring/ring_so_reg/CLK
# Left out: set_propagated_clock (2), set_timing_derate (10), exceptions on cells (4), settings on supply ports (2).

# Clocks
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_clock_uncertainty -hold 10.0000 clk
set_clock_uncertainty -setup 30.0000 clk
create_clock -name ring_clk -period 20000.0000 [get_ports {ring_clk}]
set_clock_uncertainty -hold 10.0000 ring_clk
set_clock_uncertainty -setup 30.0000 ring_clk

# Ports
set_input_delay -clock clk -max 400 [get_ports {in_sob in_valid in_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock clk -min 0 [get_ports {in_sob in_valid in_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock clk 0 [get_ports {rst_n}]
set_input_delay -clock ring_clk -max 8000 [get_ports {ring_shift ring_si ring_upd scan_in[7]}]
set_input_delay -clock ring_clk -min 0 [get_ports {ring_shift ring_si ring_upd scan_in[7]}]
set_output_delay -clock clk -max 400 [get_ports {out_sob out_valid out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock clk -min 0 [get_ports {out_sob out_valid out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock ring_clk -max 8000 [get_ports {ring_so scan_out[7]}]
set_output_delay -clock ring_clk -min 0 [get_ports {ring_so scan_out[7]}]
set_load -pin_load 5.0000 [get_ports {clk in_sob in_valid out_sob out_valid ring_clk ring_shift ring_si ring_so ring_upd rst_n scan_en test_mode in_data[*] out_data[*] scan_in[*] scan_out[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk in_sob in_valid ring_clk ring_shift ring_si ring_upd rst_n scan_en test_mode in_data[*] scan_in[*]}]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Exceptions at the ports
set_false_path -hold -from [get_ports {rst_n}]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n}] 1000.0000
