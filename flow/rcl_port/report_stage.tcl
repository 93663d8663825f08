foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_ODB)

# The written constraints name the slow library for the input drivers, which
# is missing at the other corners, so the cell is looked up by name alone.
set file [open $::env(FLOW_SDC)]
set text [read $file]
close $file
regsub -all -- {-library \S+ } $text {} text
set file [open $::env(FLOW_SDC_COPY) w]
puts -nonewline $file $text
close $file
read_sdc $::env(FLOW_SDC_COPY)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# placed stages are estimated, routed ones extracted
if {$::env(FLOW_PARASITICS) eq "extract"} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
} elseif {$::env(FLOW_PARASITICS) eq "groute"} {
  read_guides $::env(FLOW_GUIDES)
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# hold buffers and threshold voltage mix
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set slvt 0
set micron [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "stage cells %d, area %.1f um2" $cells $cell_area]
puts [format "hold buffers %d, %.1f um2 (%.2f%% of cell area)" $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}]]
puts [format "slvt cells %d (%.2f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
