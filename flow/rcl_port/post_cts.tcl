# port budgets from the built tree, in both modes
source $::env(FLOW_DIR)/common/modes.tcl
estimate_parasitics -placement

# scan chains by clock leaf, before any hold padding
source $::env(FLOW_DIR)/common/scan_reorder.tcl
estimate_parasitics -placement

# setup at the slow corner
repair_timing_helper -setup

# hold at the fast one
# Every scan input keeps its hold check in the functional mode, and the chain
# links are short, so most registers need padding. The delay cells, which the
# platform bars, are freed for it because they are smaller than BUFx2 for the
# same delay, and the buffer cap is raised since the default one stops short.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R *HB*xp67_ASAP7_75t_L}]
repair_timing_helper -hold -max_buffer_percent 45

# scan enable tree
# scan_en is held constant in both modes, and the timer then drops the slews
# on its tree, which sign-off still checks against the library limit. Its
# design rules are repaired with the case lifted, with a margin for the
# difference between the estimate and extraction.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30
set_case_analysis 0 [get_ports scan_en]

detailed_placement
estimate_parasitics -placement
check_placement -verbose
