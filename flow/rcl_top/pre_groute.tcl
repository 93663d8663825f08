source $::env(TOP_BUS_HOOK)
source $::env(FLOW_DIR)/common/modes.tcl

# capacity kept back per layer
foreach {layer share} $::env(TOP_ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $share
}
