source $::env(TOP_BUS_HOOK)
source $::env(FLOW_DIR)/common/modes.tcl
