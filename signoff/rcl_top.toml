include = "signoff/rcl_top.limits.toml"
design = "design.json"
patience = 4

# the layout that is judged and the partition's views; CI points them at the
# placed database and the placed partition's views
[vars]
def = "build/flow/rcl_top/results/asap7/rcl_top/base/6_final.def"
port_views = "build/flow/rcl_port/views_routed"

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
lef = "$port_views/rcl_port.lef"
gds = "build/flow/rcl_port/results/asap7/rcl_port/base/6_final.gds"
lib = { slow = "$port_views/rcl_port_ss.lib", fast = "$port_views/rcl_port_ff.lib", typical = "$port_views/rcl_port_tt.lib" }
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
input_ns = [1.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge", "u_apb_regs.request"]
reason = "APB request and acknowledge toggles, one bit each way"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_data", "u_apb_regs.request_word", "u_apb_regs.request_write"]
reason = "held APB address and data, used in core_clk only after the request toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.response_data", "u_apb_regs.response_error"]
reason = "held read data and error, used in apb_clk only after the acknowledge toggle has passed its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["apb_rst_n"]
to = ["u_apb_reset.meta"]
reason = "raw APB reset into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.meta"]
reason = "raw core reset into the top's two-flop synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_port*.core_rst_n"]
reason = "raw core reset to each partition, which synchronizes it in its own core_clk and rx_clk; the partition's run checks those chains"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rx_rst_n_*"]
to = ["u_port*.rx_rst_n"]
reason = "raw receive resets pass straight to their partitions, which synchronize them; the partition's run checks that chain"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_port*.scan_in"]
reason = "scan inputs are static in functional mode, where scan_en is 0"

[[crossing]]
scheme = "static"
from = ["u_port*.out_meta"]
to = ["u_arbiter.prs_meta"]
reason = "the metadata bits that the partition ties to 0 (port number and reserved bits) have no arc in its timing view"

# unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[*]"]
reason = "registers are word-aligned, a transfer starts on apb_psel and waits in apb_pready, and only CTRL bit 0 is written; any write clears a counter"

[[allow]]
what = "unread_input"
names = ["ret_meta[60]", "ret_meta[61]", "ret_meta[62]", "ret_meta[63]"]
reason = "bits 63 to 60 of the first chunk's return-stream metadata are reserved and ignored"
