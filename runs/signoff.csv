name,figure,value
rcl_port,bench_credit_to_chunk_cycles,5
rcl_port,bench_parser_slot_pct,100
rcl_port,cell_area_um2,12655
rcl_port,core_area_um2,17932
rcl_port,die_area_um2,18302
rcl_port,excepted_endpoints,662
rcl_port,exceptions,16
rcl_port,hold_slack_ns,0.002776
rcl_port,max_delays_ns,1
rcl_port,period_ns,1
rcl_port,power_mw,6.97386
rcl_port,setup_slack_ns,0.080659
rcl_port,synth_cells,39628
rcl_port,timed_endpoints,92152
rcl_port,wire_length_um,479224
