# rx_clk_0 reaches no register, so the model has no insertion delay for it
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_clk_0 -period 2560 [get_ports rx_clk_0]
set_input_delay 100 -clock core_clk [get_ports d]
set_output_delay 100 -clock core_clk [get_ports q]
