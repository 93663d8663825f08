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
# Hold is padded to 10 ps. The flow's extraction read the return-stream
# inputs about 6 ps looser at FF than sign-off's, which then missed by 0.85 ps
# on the 5 ps margin (run r15_closure).
source $::env(TOP_REPAIR_HOOK)
repair_extracted $::env(TOP_ECO_ROUNDS) 10 $::env(PLATFORM_DIR)/rcx_patterns.rules
