# slew limits broken by the timing repair
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# the traffic manager bus crosses the block between its two stages in one
# cycle, and the repairs above leave it with clusters of small buffers, so
# its buffers are taken out and the bus is buffered again in one pass
set block [ord::get_db_block]

set bus_buffers {}
foreach inst [$block getInsts] {
  if {![string match {u_tm_pipe.west_data*} [$inst getName]]} {
    continue
  }
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} $master]} {
        continue
      }
      if {![string match INV* $master]} {
        lappend bus_buffers [$load getName]
      }
      foreach pin [$load getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
}
set bus_buffers [lsort -unique $bus_buffers]
if {[llength $bus_buffers] == 0} {
  utl::error FLW 150 "no buffers found on the traffic manager bus"
}
utl::info FLW 151 "[llength $bus_buffers] buffers taken off the traffic manager bus"
remove_buffers {*}$bus_buffers
source $::env(PROJECT_DIR)/tools/rcl_top_buses.tcl

estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
