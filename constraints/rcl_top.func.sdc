# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# receive clocks
for {set port 0} {$port < 8} {incr port} {
    create_clock -name rx_clk_$port -period 2560 [get_ports rx_clk_$port]
}
set_clock_uncertainty -setup 75 [get_clocks rx_clk_*]
set_clock_uncertainty -hold 10 [get_clocks rx_clk_*]

# apb clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# functional mode
# scan_en is 0 outside shift, so the scan multiplexers pass functional data only.
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# mac interfaces
for {set port 0} {$port < 8} {incr port} {
    set rx [at_mean_arrival rx_clk_$port]
    set_input_delay {*}$rx -max 1150 [get_ports mac${port}_*]
    set_input_delay {*}$rx -min 0 [get_ports mac${port}_*]
}

# return stream
set return_inputs [get_ports {ret_valid ret_data* ret_meta*}]
set_input_delay {*}$core -max 550 $return_inputs
set_input_delay {*}$core -min 0 $return_inputs
set_output_delay {*}$core -max 450 [get_ports ret_ready]
set_output_delay {*}$core -min 0 [get_ports ret_ready]

# parser
set parser_outputs [get_ports {prs_valid prs_data* prs_meta* prs_block_reset}]
set_input_delay {*}$core -max 450 [get_ports prs_credit]
set_input_delay {*}$core -min 0 [get_ports prs_credit]
set_output_delay {*}$core -max 400 $parser_outputs
set_output_delay {*}$core -min 0 $parser_outputs

# traffic manager bus
set_input_delay {*}$core -max 500 [get_ports tm_in_*]
set_input_delay {*}$core -min 0 [get_ports tm_in_*]
set_output_delay {*}$core -max 500 [get_ports tm_out_*]
set_output_delay {*}$core -min 0 [get_ports tm_out_*]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# resets
# The raw resets are asynchronous and reach only two-flop synchronizers, here
# and inside the partitions. They take a nominal launch at 0 ps so that the
# bound below times them, and the bound of one core period brings the release
# to every synchronizer within a core cycle. The launch is at the clock's
# source and not at the registers' mean arrival, because the bound ignores
# clock latency and is meant for the wire and buffers alone.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]
for {set port 0} {$port < 8} {incr port} {
    set_input_delay -clock rx_clk_$port 0 [get_ports rx_rst_n_$port]
}
set reset_ports [get_ports {core_rst_n apb_rst_n rx_rst_n_*}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The partition's view counts its own clock latency into the reset pins' arcs,
# so the bound above lets the top's wire take what the partition needs. The top
# gets the boundary share of 650 ps up to the partition pins, and the partition
# keeps its own bound from there.
set partition_resets [get_pins {u_port*/core_rst_n u_port*/rx_rst_n}]
set_max_delay 650 -ignore_clock_latency -from $reset_ports -to $partition_resets

# scan ports
# The chains shift only with scan_en at 1, so here the scan ports are static.
# They are bounded rather than cut to keep every pin timed.
set_input_delay {*}$core 0 [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# apb crossings
# The request and its acknowledge pass two-flop synchronizers and are bounded to
# one core period, the shorter of the two.
set sync_inputs [get_pins {u_apb_regs.u_*_sync.meta*/D}]
set_max_delay 1000 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# Address, write flag and write data are held from the request until the
# acknowledge returns, and the core reads them two cycles after the request.
set request_fields [get_cells {u_apb_regs.request_*}]
set_max_delay 1000 -ignore_clock_latency -from $request_fields -to [get_clocks core_clk]
set_false_path -hold -from $request_fields -to [get_clocks core_clk]

# The response is loaded with the acknowledge and read two apb cycles later.
set response_fields [get_cells {u_apb_regs.response_*}]
set_max_delay 10000 -ignore_clock_latency -from $response_fields -to [get_clocks apb_clk]
set_false_path -hold -from $response_fields -to [get_clocks apb_clk]
