source $::env(TOP_BUS_HOOK)
source $::env(FLOW_DIR)/rcl_top/grid.tcl

# The tree is routed on M4 to M7, so its wires are priced at M5 rather than
# at the platform's clock estimate, which is nearly three times the resistance.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set tap_master [[ord::get_db] findMaster $::env(CLOCK_TAP_CELL)]

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::clock_trunk_cells $name
  return $output
}

# core_clk sinks
# Every sink is taken off the port, the partitions' clock pins by instance
# and the top's own registers and memories by the column of the partition
# row that they stand over.
set port_net [[$block findBTerm core_clk] getNet]
set partition_width [expr {[[[$block findInst u_port0] getMaster] getWidth] / double($units)}]
set partition_pitch [expr {$partition_width + $partition_channel}]
set partition_top [expr {$partition_y0 + [[[$block findInst u_port0] getMaster] getHeight] / double($units)}]
array unset column_sinks
set partition_pins {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "rcl_port"} {
    lappend partition_pins $iterm
    continue
  }
  set x [expr {[lindex [$inst getLocation] 0] / double($units)}]
  set column [expr {int(floor(($x - $partition_x0 + $partition_channel / 2.0) / $partition_pitch))}]
  set column [expr {min(7, max(0, $column))}]
  lappend column_sinks($column) $iterm
}
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}

# trunk
# core_clk comes in at the middle of the north edge and runs down to the
# middle of the belt between the partition row and the macros, where M6 is
# free of the pin escapes along the partitions' edges. From there an H-tree
# along the row gives each partition's clock pin the same length of wire and
# the same buffers: 201 um a side in two segments, then 100.5 um, then
# 50.3 um to the tap above each partition's clock pin.
set ::clock_trunk_cells {}
set trunk_y [expr {($partition_top + $macro_y) / 2.0}]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $units}]
set port_y [expr {[$port_box yMin] / double($units)}]
foreach iterm $partition_pins {
  regexp {^u_port(\d)$} [[$iterm getInst] getName] -> p
  set box [$iterm getBBox]
  set tap_x($p) [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set partition_pin($p) $iterm
}
set centre_x [expr {($tap_x(0) + $tap_x(7)) / 2.0}]

set net [clock_buffer clock_trunk_root $trunk_master $port_x [expr {$port_y - 6.0}] $port_net]
set net [clock_buffer clock_trunk_feed $trunk_master $port_x [expr {($port_y + $trunk_y) / 2.0}] $net]
set centre [clock_buffer clock_trunk_centre $trunk_master $centre_x $trunk_y $net]
foreach side {0 1} {
  set half_x [expr {($tap_x([expr {4 * $side}]) + $tap_x([expr {4 * $side + 3}])) / 2.0}]
  set net [clock_buffer clock_trunk_half${side}_repeater $trunk_master [expr {($centre_x + $half_x) / 2.0}] $trunk_y $centre]
  set half [clock_buffer clock_trunk_half$side $trunk_master $half_x $trunk_y $net]
  foreach pair {0 1} {
    set first [expr {4 * $side + 2 * $pair}]
    set pair_x [expr {($tap_x($first) + $tap_x([expr {$first + 1}])) / 2.0}]
    set quarter [clock_buffer clock_trunk_pair[expr {2 * $side + $pair}] $trunk_master $pair_x $trunk_y $half]
    foreach p [list $first [expr {$first + 1}]] {
      set tap($p) [clock_buffer clock_trunk_tap$p $trunk_master $tap_x($p) $trunk_y $quarter]
    }
  }
}

# taps
# Each tap drives its partition's clock pin directly and, through one more
# buffer, the tree of the top's registers in that column, which the tree
# builder makes below.
set register_nets {}
for {set p 0} {$p < 8} {incr p} {
  $partition_pin($p) connect $tap($p)
  if {![info exists column_sinks($p)]} {
    continue
  }
  set net [clock_buffer clock_registers$p $tap_master $tap_x($p) [expr {$trunk_y + 1.0}] $tap($p)]
  foreach iterm $column_sinks($p) {
    $iterm connect $net
  }
  lappend register_nets [$net getName]
}
global_connect
utl::info FLW 175 "core_clk trunk: [llength $::clock_trunk_cells] buffers, [llength $register_nets] register columns"

# The trunk is wired at twice the spacing, and the repairs leave its buffers
# as placed. A rule of twice the width as well made the global router take
# the trunk down to M2.
create_ndr -name clock_trunk -spacing *2
foreach name $::clock_trunk_cells {
  if {![string match clock_registers* $name]} {
    assign_ndr -ndr clock_trunk -net ${name}_out
  }
}
set_dont_touch [get_cells $::clock_trunk_cells]

# memory clock pins at their scheduled offset
# The memories are clocked early against the band's registers, which gives
# their inputs the 50 ps of hold that they need and leaves the read, bank
# select and capture more of the cycle. The tree builder takes the latency
# set on each pin as the offset to build, and removes it.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram7_256x256 fakeregfile_128x64}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend memory_clock_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
set_clock_latency -$::env(MEMORY_CLOCK_OFFSET) [get_pins $memory_clock_pins]

# register trees, and those of the APB clock and the receive clocks
set tree_nets $register_nets
foreach port [concat apb_clk [lmap p {0 1 2 3 4 5 6 7} { string cat rx_clk_ $p }]] {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
clock_tree_synthesis -clk_nets $tree_nets {*}$::env(CLOCK_TREE_ARGS)
