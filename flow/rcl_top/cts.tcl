source $::env(TOP_BUS_HOOK)

# The tree is routed on M5 to M7, so its wires are priced at M5 rather than
# at the platform's clock estimate, which is nearly three times the resistance.
set_wire_rc -clock -layer M5

# memory clock pins at their scheduled offset
# The memories are clocked early against the band's registers, which gives
# their inputs the 50 ps of hold that they need and leaves the read, bank
# select and capture more of the cycle. The tree builder takes the latency
# set on each pin as the offset to build, and removes it.
set memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram7_256x256 fakeregfile_128x64}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend memory_clock_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
utl::info FLW 170 "[llength $memory_clock_pins] memory clock pins"
set_clock_latency -$::env(MEMORY_CLOCK_OFFSET) [get_pins $memory_clock_pins]
