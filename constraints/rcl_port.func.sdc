# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# receive clock
create_clock -name rx_clk -period 2560 [get_ports rx_clk]
set_clock_uncertainty -setup 75 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks rx_clk]

# functional mode
# scan_en is 0 outside shift, so the scan multiplexers pass functional data only.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
# Each boundary path of 1000 ps gives 650 ps to the top and 350 ps to the
# partition. Every partition pin is registered inside, so the delay at a core
# pin is the top's share.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set rx [at_mean_arrival rx_clk]

# mac interface
set_input_delay {*}$rx -max 1150 [get_ports mac_*]
set_input_delay {*}$rx -min 0 [get_ports mac_*]

# broadcast and grant
set_input_delay {*}$core -max 650 [get_ports {bc_* grant}]
set_input_delay {*}$core -min 0 [get_ports {bc_* grant}]

# staging, window and status
set core_outputs [get_ports {win_free stg_push out_data* out_meta* rx_drop rx_in_reset}]
set_output_delay {*}$core -max 650 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# resets
# The raw resets are asynchronous and reach only two-flop synchronizers. They
# take a nominal launch at 0 ps so that the bound below times them, and the
# bound of one core period brings the release to every synchronizer within a
# core cycle.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$rx 0 [get_ports rx_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]

# scan ports
# The chains shift only with scan_en at 1, so here the scan ports are static.
# They are bounded rather than cut to keep every pin timed.
set_input_delay {*}$core 0 [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# receive fifo crossings
# Gray pointers, drop counts and the rx reset status enter the other domain
# through two-flop synchronizers. Each bit is bounded to one core period, the
# shorter of the two, so the skew between bits stays under one launch period.
set sync_inputs [get_pins {u_rx_fifo.u_*_sync.meta*/D}]
set_max_delay 1000 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# A fifo word is written on the rx edge that moves the Gray pointer, and is read
# only after that pointer has passed the synchronizer, so the read path is
# bounded to one core period.
set fifo_words [get_cells {u_rx_fifo.g_word*.word_q*}]
set word_inputs [get_pins {u_rx_fifo.word_*/D}]
set_max_delay 1000 -ignore_clock_latency -from $fifo_words -to $word_inputs
set_false_path -hold -from $fifo_words -to $word_inputs
