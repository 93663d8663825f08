# core clock
# The period is far too short for the path through the partition, so setup
# must fail.
create_clock -name core_clk -period 60 [get_ports core_clk]

# receive clock
create_clock -name rx_clk_0 -period 2560 [get_ports rx_clk_0]

# ports
set_input_delay 0 -clock core_clk [get_ports d]
set_output_delay 0 -clock core_clk [get_ports q]
