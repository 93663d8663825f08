# scan enable tree on the routes
# The case on scan_en hides the slews of its tree from every repair, and the
# placement estimate read them about half too low, so its design rules are
# repaired again on the global routes with the case lifted in both modes.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
set_mode func
estimate_parasitics -global_routing

global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
source $::env(FLOW_DIR)/rcl_port/tie_outputs.tcl
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

foreach {mode value} {func 0 shift 1} {
  set_mode $mode
  set_case_analysis $value [get_ports scan_en]
}
set_mode func
