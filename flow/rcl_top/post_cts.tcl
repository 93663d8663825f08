source $::env(TOP_BUS_HOOK)
set_wire_rc -clock -layer M5
source $::env(FLOW_DIR)/common/modes.tcl
estimate_parasitics -placement

# partition against register columns
# Each column of the top's registers is brought to the arrival at its
# partition's registers with buffers ahead of its tree, or the partition's
# pin with buffers ahead of the pin.
source $::env(FLOW_DIR)/rcl_top/clock_balance.tcl
set ::clock_estimate -placement
balance_columns cts

# mean arrival at the top's registers
set arrivals {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == CLK"] {
  if {[lsearch -exact [get_full_name [get_property $pin clocks]] core_clk] < 0} {
    continue
  }
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {[llength $arrivals] == 0} {
  utl::error FLW 171 "no core_clk register found at the top"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
utl::info FLW 172 [format "core_clk at %d top registers: mean arrival %.1f ps" [llength $arrivals] $mean]

# memory clock pins against that mean
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "name =~ *clk"] {
  set arrival [get_property $pin arrival_max_rise]
  utl::info FLW 174 [format "%s: arrival %.1f ps, %.1f ps before the registers' mean" [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
}

# setup at the slow corner
# Hold waits for the global routes. The taps are balanced again there, which
# moves the port budgets' reference register, and padding made before that
# left 40 to 60 ps of excess hold slack on the return and bus inputs.
repair_timing_helper -setup

# scan enable tree
# The case on scan_en hides the slews of its tree from every repair, so its
# design rules are repaired with the case lifted.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
set_mode func
repair_design -slew_margin 30
foreach {mode value} {func 0 shift 1} {
  set_mode $mode
  set_case_analysis $value [get_ports scan_en]
}
set_mode func

detailed_placement
estimate_parasitics -placement
check_placement -verbose
