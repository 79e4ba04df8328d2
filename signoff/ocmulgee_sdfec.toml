# ocmulgee_sdfec: the implementation's part of the sign-off configuration.
# The specification's limits, and the supply feed points that flow/lib/power_sources.tcl
# generates from the floorplan database
include = ["signoff/ocmulgee_sdfec.limits.toml", "signoff/ocmulgee_sdfec.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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

[[crossing]]
scheme = "qualified"
from = ["u_ring_core/status*", "u_ring_core/alpha_*", "u_ring_core/beta_*", "u_ring_core/park_reg"]
reason = "status holding register and configuration in force, stable from the acknowledge toggle; the ring loads them only on the synchronized acknowledge change"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts each domain's reset asynchronously and is released through that domain's two-flop reset synchronizer"


# Hand-off views: the committed LEF, models and constraints in handoff/
# against the ones that make handoff builds from this run (flow/handoff.mk).
# GDS, netlist and SPEF are built, not committed; make handoff-gds-check
# holds the GDS to its SHA-256 in handoff/gds.sha256.
[[rebuilt]]
committed = "handoff/ocmulgee_sdfec.lef"
built = "build/handoff/ocmulgee_sdfec.lef"

[[rebuilt]]
committed = "handoff/ocmulgee_sdfec_*.lib"
built = "build/handoff/ocmulgee_sdfec_*.lib"

[[rebuilt]]
committed = "handoff/ocmulgee_sdfec_*.sdc"
built = "build/handoff/ocmulgee_sdfec_*.sdc"
