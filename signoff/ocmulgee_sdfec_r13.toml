# ocmulgee_sdfec_r13: release 1.3, release 1.2's layout flow on the 1.1 RTL
# with the abort repair of eco/patches-1.3 (flow/r13.mk). The same locked
# limits, supply feed points and power goal as release 1.2, and the 1.3
# design file (the sources that make r13-sources writes, the 1.3 vectors).
# Drop-in for 1.0, 1.1 and 1.2, whose abstract LEFs are byte-equal: pins,
# their order and the outline are frozen against 1.0's final database, since
# make eco1 stops in its edit where the 1.0 layout comes out otherwise than in
# release 1.0 (README, Release 1.3).
include = ["signoff/ocmulgee_sdfec.limits.toml", "signoff/ocmulgee_sdfec.power.toml"]
name = "ocmulgee_sdfec_r13"
design = "eco/ocmulgee_sdfec_r13.json"
patience = 4

# The layout folder is a variable, so that the same checks can read 1.1's
# final database (-D layout=build/eco1/flow), as the power baseline does
[vars]
layout = "build/r13/flow"

[files]
synth = "build/r13/flow/1_synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 is a drop-in replacement of the 1.0, 1.1 and 1.2 blocks: the same ports, pin shapes, pin order and outline"

# Full load: the window is the part of the workload run (test=workload,
# cases=v1_3, clk at 1.0 ns) in which input and output both stream. in_valid
# is high from 104 ns to 2152 ns (2,048 words, no gap); out_valid is high from
# 1196.5 ns to 3244.5 ns (2,048 words, no gap). The window holds the 955 whole
# clk cycles from the falling edge at 1197 ns to the one at 2152 ns: 955 words
# in (stimulus lines 1093 to 2047) and 955 words out (output words 0 to 954).
[power]
from_ns = 1197
to_ns = 2152
# The static drop takes each 256x128 macro at 2.0 mW and each 64x64 macro
# at 0.8 mW (requirements, Power and IR). Sign-off adds these figures to
# what a macro's Liberty view draws, so the macros' views below are the
# kit's without their internal power (make r13-macro-views); their timing is
# the kit's.
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeregfile_64x64 = 0.8

# Standard-cell power over the full-load window at most 90% of 1.1's, the
# power goal of release 1.2 kept (configuration ocmulgee_sdfec_lp, power check
# on the final database of run release-1.1: power_mw 78.863 - macro_power_mw
# 44.625 = 34.24 mW; 90% is 30.81 mW). A formula stands in value; figure names
# its result.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 30.81

[[mode]]
name = "func"
sdc = ["flow/constraints/ocmulgee_sdfec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ocmulgee_sdfec_shift.sdc"]

# Banks: the kit's LEF and Liberty, the project's model (the kit's ORs writes).
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]
lib = "build/r13/macro_views/fakeram_256x128.lib"

# In-flight store: the kit's shipped Verilog has other pins than its LEF.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
lib = "build/r13/macro_views/fakeregfile_64x64.lib"

# Scan ports in functional mode. The specification's budgets name the stream
# and ring ports; the scan ports stay live in this mode (each chain's end
# flops are functional registers), so each takes the budget of the domain
# whose registers it reaches: chains 0 to 6 clk, chain 7 ring_clk.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_in[7]"]
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_out[7]"]
modes = ["func"]
output_ns = [0.0, 8.0]

# Scan is stitched by the flow after synthesis.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Crossings between clk and ring_clk, and the asynchronous reset
# (specification, Configuration ring; Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring/request_reg"]
reason = "update request toggle of the ring into the core's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_core/acknowledge_reg"]
reason = "acknowledge toggle of the core into the ring's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring/shadow*"]
reason = "shadow register, stable from its request toggle until the acknowledge; the core loads it only on the synchronized request change"

# Synthesis names the holding register after the status output it drives, so
# hold_q[7], new in 1.1, is u_ring_core/status[7]_reg and falls under status*.
[[crossing]]
scheme = "qualified"
from = ["u_ring_core/status*", "u_ring_core/alpha_*", "u_ring_core/beta_*", "u_ring_core/park_reg"]
reason = "status holding register and configuration in force, stable from the acknowledge toggle; the ring loads them only on the synchronized acknowledge change"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts each domain's reset asynchronously and is released through that domain's two-flop reset synchronizer"

# Hand-off views of 1.3: the committed copies in handoff-1.3/ against the
# ones that make r13-handoff builds (flow/r13.mk)
[[rebuilt]]
committed = "handoff-1.3/ocmulgee_sdfec.lef"
built = "build/r13/handoff/ocmulgee_sdfec.lef"

[[rebuilt]]
committed = "handoff-1.3/ocmulgee_sdfec_*.lib"
built = "build/r13/handoff/ocmulgee_sdfec_*.lib"

[[rebuilt]]
committed = "handoff-1.3/ocmulgee_sdfec_*.sdc"
built = "build/r13/handoff/ocmulgee_sdfec_*.sdc"
