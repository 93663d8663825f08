# scan clock
# The tester drives the one scan clock on both clock ports.
create_clock -name scan_clk -period 10000 [get_ports {core_clk rx_clk}]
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

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# scan chains
# The tester changes its inputs 1 ns to 4 ns after the scan clock edge, as
# at the top.
set_input_delay {*}$scan -max 4000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan -min 1000 [get_ports {scan_in* scan_en}]
set_output_delay {*}$scan -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# functional pins
# The tester holds these steady while it shifts. They get the scan budget so that
# no pin is left untimed.
set functional_inputs [get_ports {mac_* bc_* grant core_rst_n rx_rst_n}]
set functional_outputs [get_ports {win_free stg_push out_data* out_meta* rx_drop rx_in_reset}]
set_input_delay {*}$scan -max 4000 $functional_inputs
set_input_delay {*}$scan -min 1000 $functional_inputs
set_output_delay {*}$scan -max 4000 $functional_outputs
set_output_delay {*}$scan -min 0 $functional_outputs

# receive fifo crossings
# Both trees carry the scan clock here but are not balanced against each other,
# and with scan_en at 1 no functional data is captured. The crossings keep their
# functional bound and take no hold check.
set sync_inputs [get_pins {u_rx_fifo.u_*_sync.meta*/D}]
set_max_delay 1000 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs
set fifo_words [get_cells {u_rx_fifo.g_word*.word_q*}]
set word_inputs [get_pins {u_rx_fifo.word_*/D}]
set_max_delay 1000 -ignore_clock_latency -from $fifo_words -to $word_inputs
set_false_path -hold -from $fifo_words -to $word_inputs
