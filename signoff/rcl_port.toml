include = "signoff/rcl_port.limits.toml"
design = "designs/rcl_port.json"
patience = 2

# the layout that is judged; CI points it at the placed database
[vars]
def = "build/flow/rcl_port/results/asap7/rcl_port/base/6_final.def"

[files]
synth = "build/rcl_port/synth/rcl_port.v"
def = "$def"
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
input_ns = [1.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.drop_gray", "u_rx_fifo.rd_gray", "u_rx_fifo.wr_gray"]
reason = "Gray-coded pointers and drop count, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.reset_seen[2]"]
reason = "receive reset status, a level held for at least the reset's minimum length"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_word[*].word_q"]
reason = "a FIFO word is read only after the write pointer that covers it has passed its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n"]
to = ["u_rx_reset.meta"]
reason = "raw receive reset into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.meta", "u_rx_core_reset.meta"]
reason = "raw core reset into its synchronizers in core_clk and rx_clk"

# reserved fields
[[allow]]
what = "constant_output"
names = ["out_meta[0]", "out_meta[1]", "out_meta[2]", "out_meta[50]", "out_meta[51]", "out_meta[52]", "out_meta[53]", "out_meta[54]", "out_meta[55]", "out_meta[56]", "out_meta[57]", "out_meta[58]", "out_meta[59]", "out_meta[60]", "out_meta[61]", "out_meta[62]", "out_meta[63]"]
reason = "the port number is inserted by the top, and bits 63 to 50 of the metadata are reserved as 0"

[[allow]]
what = "unread_input"
names = ["bc_meta[50]", "bc_meta[51]", "bc_meta[52]", "bc_meta[53]", "bc_meta[54]", "bc_meta[55]", "bc_meta[56]", "bc_meta[57]", "bc_meta[58]", "bc_meta[59]", "bc_meta[60]", "bc_meta[61]", "bc_meta[62]", "bc_meta[63]"]
reason = "bits 63 to 50 of the broadcast metadata are reserved"
