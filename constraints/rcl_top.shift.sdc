# scan clock
# The tester drives the one scan clock on every clock port.
create_clock -name scan_clk -period 10000 [get_ports {core_clk rx_clk_* apb_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# shift mode
# scan_en stays 1 through shift, so the scan multiplexers pass chain data only.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take twice the margin.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# scan chains
# The tester changes its inputs 1 ns to 4 ns after the scan clock edge. The
# mean arrival of the scan clock differs by about 110 ps between the top alone
# and the flat block, where the partitions' receive registers outnumber the
# rest, so a window that opens at the edge would pad hold for either one.
set_input_delay {*}$scan -max 4000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan -min 1000 [get_ports {scan_in* scan_en}]
set_output_delay {*}$scan -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# functional pins
# The tester holds these steady while it shifts. They get the scan budget so that
# no pin is left untimed.
set functional_inputs [get_ports {mac* ret_valid ret_data* ret_meta* prs_credit apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* tm_in_* core_rst_n apb_rst_n rx_rst_n_*}]
set functional_outputs [get_ports {ret_ready prs_valid prs_data* prs_meta* prs_block_reset apb_prdata* apb_pready apb_pslverr tm_out_*}]
set_input_delay {*}$scan -max 4000 $functional_inputs
set_input_delay {*}$scan -min 1000 $functional_inputs
set_output_delay {*}$scan -max 4000 $functional_outputs
set_output_delay {*}$scan -min 0 $functional_outputs

# apb crossings
# The core and apb trees both carry the scan clock here but are not balanced
# against each other, and with scan_en at 1 no functional data is captured. The
# synchronizers and the response keep their functional bound and take no hold
# check.
set sync_inputs [get_pins {u_apb_regs.u_*_sync.meta*/D}]
set_max_delay 1000 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs
set response_fields [get_cells {u_apb_regs.response_*}]
set response_inputs [get_pins {u_apb_regs.apb_prdata*/D u_apb_regs.apb_pslverr*/D}]
set_max_delay 10000 -ignore_clock_latency -from $response_fields -to $response_inputs
set_false_path -hold -from $response_fields -to $response_inputs

# The request fields change only in an APB access and reach core_clk only
# through the request toggle's synchronizer. In shift every scan flop takes
# its scan input, so they launch nothing that is captured, and they keep the
# functional bound without a hold check.
set request_fields [get_cells {u_apb_regs.request_*}]
set data_inputs [get_pins -of_objects [all_registers -edge_triggered] -filter "name == D"]
set_max_delay 1000 -ignore_clock_latency -from $request_fields -to $data_inputs
set_false_path -hold -from $request_fields -to $data_inputs
