source $::env(FLOW_DIR)/rcl_top/clock_balance.tcl
set ::clock_estimate -global_routing
estimate_parasitics -global_routing
report_clock_latency -clock core_clk

# clock on the global routes
# The branches of the tree load up differently once routed, so the taps are
# evened out against the latest one and each column of the top's registers
# against its partition again.
global_route -start_incremental
balance_taps groute
balance_columns groute
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_latency -clock core_clk

# design rules on the global routes
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# setup at the slow corner, hold at the fast one
# The delay cells, which the platform bars, pad hold here and are barred
# again afterwards, so that no later repair takes them for repeaters.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R *HB*xp67_ASAP7_75t_L}]
repair_timing_helper -setup
source $::env(TOP_REPAIR_HOOK)
repair_timing_helper -hold -max_buffer_percent 20 {*}$::hold_repair_args
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R *HB*xp67_ASAP7_75t_L}]

# scan enable tree with the case lifted
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
set_mode func
repair_design -slew_margin 20 -cap_margin 10
foreach {mode value} {func 0 shift 1} {
  set_mode $mode
  set_case_analysis $value [get_ports scan_en]
}
set_mode func

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# the guides again, since the repairs above rerouted part of the design
write_guides $::env(RESULTS_DIR)/route.guide
