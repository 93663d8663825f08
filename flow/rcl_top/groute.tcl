foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_ODB)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(FLOW_DIR)/rcl_top/grid.tcl
source $::env(FLOW_BUS_HOOK)

# layers
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer share} $route_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

global_route -allow_congestion -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(FLOW_CONGESTION)
write_db $::env(FLOW_OUT)

# timing on the routes, clocks still ideal
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
