export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = rcl_port
export DESIGN_NICKNAME = rcl_port
export SDC_FILE = $(PROJECT_DIR)/constraints/rcl_port.func.sdc

# libraries
export CORNER = WC
export ASAP7_USE_VT ?= RVT LVT

# floorplan
export DIE_AREA ?= 0 0 95.472 191.7
export CORE_AREA ?= 0.432 1.08 95.04 190.62
export FOOTPRINT_TCL = $(FLOW_DIR)/rcl_port/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_DIR)/common/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/rcl_port/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export PLACE_DENSITY = 0.66
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export TNS_END_PERCENT = 100

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/rcl_port/cts.tcl
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_L -max_skew 50 -max_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/rcl_port/post_cts.tcl
export MODE_FUNC_SDC = $(PROJECT_DIR)/constraints/rcl_port.func.sdc
export MODE_SHIFT_SDC = $(PROJECT_DIR)/constraints/rcl_port.shift.sdc

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/modes.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/rcl_port/post_groute.tcl
