# ocmulgee_sdfec_eco1: release 1.1, the 1.0 layout with status bit 7 (parked_input)
# added by an ECO. The same locked limits and supply feed points as release 1.0;
# the design file names the patched RTL and testbench copies that make eco1-sources
# writes, and the 1.1 vectors.
include = ["signoff/ocmulgee_sdfec.limits.toml", "signoff/ocmulgee_sdfec.power.toml"]
name = "ocmulgee_sdfec_eco1"
design = "eco/ocmulgee_sdfec_eco1.json"
patience = 4

# The ECO's layout (eco/eco1_flow.mk), and the synthesis of the patched RTL
# that equiv proves it against
[files]
synth = "build/eco1/synth/1_synth.v"
odb = "build/eco1/flow/final.odb"
gds = "build/eco1/flow/final.gds"

# Frozen: the released 1.0 database as make rebuilds it. Pins, their order,
# the outline and every start cell's place are kept; the ECO removes the old
# cone of the status bit's ring register.
[frozen]
start = "build/flow/final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["u_ring/_534_", "u_ring/_535_"]
reason = "u_ring/_534_ and u_ring/_535_ formed the 1.0 next state of u_ring/sr_q[31]_reg, which the 1.1 cone replaces"

# ECO goals, from the ECO plan (eco/eco1_settings.tcl): two registers and
# 25 cone cells, at most 30 cells of hold and slew repair; the old cone of
# two cells; no start cell moved; the touched nets, the two clock leaves
# and the repair's nets rerouted
[[goal]]
figure = "cells_added"
max = 57

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150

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

# In-flight store: the kit's shipped Verilog has other pins than its LEF.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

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

# Hand-off views of 1.1: the committed LEF, models and constraints in
# handoff-1.1/ against the ones that make eco1-handoff builds
# (eco/eco1_flow.mk). GDS, netlist and SPEF are built, not committed;
# eco1-handoff holds the GDS to its SHA-256 in handoff-1.1/gds.sha256.
[[rebuilt]]
committed = "handoff-1.1/ocmulgee_sdfec.lef"
built = "build/eco1/handoff/ocmulgee_sdfec.lef"

[[rebuilt]]
committed = "handoff-1.1/ocmulgee_sdfec_*.lib"
built = "build/eco1/handoff/ocmulgee_sdfec_*.lib"

[[rebuilt]]
committed = "handoff-1.1/ocmulgee_sdfec_*.sdc"
built = "build/eco1/handoff/ocmulgee_sdfec_*.sdc"
