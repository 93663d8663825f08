foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_ODB)
read_sdc $::env(FLOW_SDC)

# legal placement, macros included
check_placement -verbose

# every supply net in one piece and reaching every instance
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# no unconstrained endpoint and no unclocked register
set report $::env(FLOW_CHECK_REPORT)
sta::redirect_file_begin $report
check_setup -verbose -unconstrained_endpoints -no_clock
sta::redirect_file_end
set channel [open $report]
set text [read $channel]
close $channel
if {[string trim $text] ne ""} {
  puts $text
  error "placed check: check_setup reports unconstrained or unclocked objects"
}
puts "placed check: pass"
