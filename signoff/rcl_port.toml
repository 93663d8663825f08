include = "signoff/rcl_port.limits.toml"
design = "designs/rcl_port.json"
patience = 2

[files]
synth = "build/rcl_port/synth/rcl_port.v"
def = "build/flow/rcl_port/results/asap7/rcl_port/base/6_final.def"
gds = "build/flow/rcl_port/results/asap7/rcl_port/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rcl_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcl_port.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first placement"

# the partition's share of each boundary path (the top keeps about 650 ps)
[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 1.150]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
