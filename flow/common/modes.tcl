# The shift mode is timed beside the functional one, so that repairs see the
# hold checks of the scan inputs, which the functional constraints cut.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(MODE_FUNC_SDC)
set_propagated_clock [all_clocks]

set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(MODE_SHIFT_SDC)
set_propagated_clock [all_clocks]

# the written constraints are the functional ones
set_mode func
