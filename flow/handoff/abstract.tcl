read_db $::env(HANDOFF_ODB)

# Every layer that the top routes on is closed over the whole die, so the
# chip routes over the block on M8 and M9 only and meets the pins at the edge.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

set channel [open $::env(HANDOFF_LEF)]
set text [read $channel]
close $channel
foreach supply {VDD VSS} {
  if {![regexp "PIN $supply\\s.*?USE (POWER|GROUND)" $text]} {
    puts "abstract: supply pin $supply is missing from $::env(HANDOFF_LEF)"
    exit 1
  }
}
puts "abstract: $::env(HANDOFF_LEF)"
