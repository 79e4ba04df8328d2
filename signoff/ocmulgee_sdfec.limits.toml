# ocmulgee_sdfec: the specification's limits. One level, flat.
# Figures come from the requirements: 1.0 GHz core clock, 50 MHz ring clock,
# scan shift at 100 MHz, 30 ps setup and 10 ps hold uncertainty, 400 ps stream
# budgets, 8 ns ring budgets, 2% static drop, signals on M1 to M7.

kind = "block"
kit = "asap7"
cells = 100000            # ceiling: twice the planned 50,000 placed standard cells

[limits]
ir_drop_pct = 2.0         # per rail

[routing]
top_layer = "M7"          # signals and clocks on M1 to M7
top_supply_layer = "M9"   # M8 and M9 carry power

[power.macro_mw]
fakeram_256x128 = 2.0     # each 256x128 single-port bank
fakeregfile_64x64 = 0.8   # each 64x64 two-port macro

# Clocks. Functional mode: core 1.0 GHz, ring 50 MHz. Scan shift: 100 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets. Stream (west in, east out) and ring pins in functional mode;
# every port in scan shift.
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads, every port and mode: the abutting stage or the ring's neighbour.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Latency: fixed, and at most 1,152 cycles from a block's first input word to
# its first output word. The bench's workload run prints 'FIGURE latency_cycles N'.
[[goal]]
figure = "bench_latency_cycles"
max = 1152

# Throughput: a lane needs 15.04 Gb/s. The workload run prints
# 'FIGURE bits_per_cycle X', code bits out per cycle over a window of
# back-to-back blocks; at the signed-off period this is Gb/s.
[[goal]]
figure = "throughput_gbps"
value = "bench_bits_per_cycle / period_ns"
min = 15.04

# Outline: the core that holds the frozen netlist's cells, taps and eight
# macros at the 54% starting utilization, 1.4 times as wide as tall, with its
# margin: a die of 197.96 x 142.02 um.
[[goal]]
figure = "die_area_um2"
max = 28115
