include = "signoff/rcl_top.limits.toml"
design = "design.json"
patience = 4

# the layout that is judged; CI points it at the placed database
[vars]
def = "build/flow/rcl_top/results/asap7/rcl_top/base/6_final.def"

[files]
synth = "build/rcl_top/synth/rcl_top.v"
def = "$def"
gds = "build/flow/rcl_top/results/asap7/rcl_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rcl_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcl_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "rcl_port"
lef = "build/flow/rcl_port/views/rcl_port.lef"
gds = "build/flow/rcl_port/results/asap7/rcl_port/base/6_final.gds"
lib = { slow = "build/flow/rcl_port/views/rcl_port_ss.lib", fast = "build/flow/rcl_port/views/rcl_port_ff.lib", typical = "build/flow/rcl_port/views/rcl_port_tt.lib" }
report = "build/signoff/rcl_port/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first placement"

# clocks, resets and scan ports in func, which the specification gives no budget
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
