source $::env(FLOW_DIR)/common/dont_use.tcl
source $::env(PROJECT_DIR)/tools/rcl_top_buses.tcl
