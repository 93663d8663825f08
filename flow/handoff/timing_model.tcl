set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set liberty $::env(HANDOFF_LIBERTY)
set clock_report $::env(HANDOFF_CLOCKS)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# parasitics before the constraints, since the budgets are placed by the
# clock arrivals that the constraints measure
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set top [current_design]
write_timing_model -library_name ${top}_${mode}_$corner $liberty

# budget references
# The port budgets count from the register clock pin that the constraints
# picked at the mean arrival, or from the clock's port where the level has
# no register of that clock (the receive clocks) or the budget ignores the
# tree (the resets). The resolved constraints name them.
set resolved [file rootname $clock_report].resolved.sdc
write_sdc $resolved
set references {}
set channel [open $resolved]
while {[gets $channel line] >= 0} {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> side clock port]} {
    set pin port
    regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin
    dict set references $clock $pin $port 1
  }
}
close $channel
file delete $resolved

set report [open $clock_report w]
puts $report "level $top"
puts $report "mode $mode"
puts $report "corner $corner"
puts $report ""
puts $report "clock ports"
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set ports [lmap source [get_property $clock sources] { get_full_name $source }]
  puts $report "  [get_name $clock]: [join [lsort $ports] { }]"
}
puts $report ""
puts $report "budget references: ports, reference, late and early arrival in ps"
foreach clock [lsort [dict keys $references]] {
  foreach pin [lsort [dict keys [dict get $references $clock]]] {
    set count [dict size [dict get $references $clock $pin]]
    if {$pin eq "port"} {
      puts $report [format "  %s: %d ports, the clock's own port" $clock $count]
      continue
    }
    set late [get_property [get_pins $pin] arrival_max_rise]
    set early [get_property [get_pins $pin] arrival_min_rise]
    puts $report [format "  %s: %d ports, %s %.1f %.1f" $clock $count $pin $late $early]
  }
}
puts $report ""
puts $report "insertion delay, with the partitions' own trees"
with_output_to_variable latency { report_clock_latency -include_internal_latency -digits 1 }
puts $report $latency
close $report

# model clock pins
# A clock on several ports (the scan clock) keeps one of them as the model's
# clock pin. Its arcs then hold when the tester drives all of them together.
set channel [open $liberty]
set text [read $channel]
close $channel
set report [open $clock_report a]
puts $report "model clock pins, with their insertion delay"
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set found {}
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    set at [string first "pin(\"$port\")" $text]
    set next [string first "pin(" $text [expr {$at + 4}]]
    if {$at >= 0 && [string first max_clock_tree_path [string range $text $at $next]] >= 0} {
      lappend found $port
    }
  }
  if {![llength $found]} {
    puts "timing model: clock [get_name $clock] has no insertion delay in $liberty"
    exit 1
  }
  puts $report "  [get_name $clock]: [join $found { }]"
}
close $report
puts "timing model: $liberty"
