read_db $::env(FLOW_ODB)

# legal placement, partitions and macros included
check_placement -verbose

# every supply net in one piece and reaching every instance
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "final check: pass"
