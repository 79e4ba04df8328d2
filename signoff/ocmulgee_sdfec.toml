# ocmulgee_sdfec: the implementation's part of the sign-off configuration.
include = "signoff/ocmulgee_sdfec.limits.toml"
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

# Scan is stitched by the flow after synthesis.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
