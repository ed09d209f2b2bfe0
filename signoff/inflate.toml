# Sign-off configuration of the inflate partition
include = "signoff/inflate.limits.toml"
design = "designs/inflate.json"

[files]
synth = "build/inflate/synth/inflate.v"
def = "build/inflate/final/inflate.def"
gds = "build/inflate/final/inflate.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# Port budgets of the partition, derived from the top's in doc/constraints.rst
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["link_*", "csr_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["csr_req_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/inflate.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/inflate.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"
