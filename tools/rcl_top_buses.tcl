# the three buses along the partition row are held to M4 to M7, so that they
# leave M2 under the banks to the bank logic. Crosstalk buffering is turned
# off because no limit asks for it and its buffers crowd the same rows.
source $::env(FLOW_DIR)/rcl_top/bus_nets.tcl
set_signoff_parts -noise_cures 0
set_net_routing -layers M4-M7 [get_nets $bus_names]
utl::info FLW 161 "[llength $bus_names] bus nets held to M4 to M7"

# The core_clk trunk, once built, is held to M6 and M7, where its wide wires
# keep to the resistance that the tree was balanced for.
set trunk_nets [get_nets -quiet clock_trunk_*]
if {[llength $trunk_nets]} {
  set_net_routing -layers M6-M7 $trunk_nets
  utl::info FLW 162 "[llength $trunk_nets] clock trunk nets held to M6 and M7"
}
