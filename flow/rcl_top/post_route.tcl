source $::env(TOP_BUS_HOOK)
source $::env(FLOW_DIR)/common/modes.tcl

# input buffer on the one port that the repairs left without one
foreach port [get_ports -quiet $::env(TOP_UNBUFFERED_PORTS)] {
  set name [string map {[ _ ] {}} [get_full_name $port]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $port] \
    -buffer_name port_buffer_$name -net_name port_buffer_${name}_out
}

# setup, hold and slew on the extracted routes
# The routed top misses setup on the gather by about 130 ps and one repeater
# input by 9 ps of slew, which the repairs on the global routes did not see.
source $::env(TOP_REPAIR_HOOK)
repair_extracted $::env(TOP_ECO_ROUNDS) 5 $::env(PLATFORM_DIR)/rcx_patterns.rules
