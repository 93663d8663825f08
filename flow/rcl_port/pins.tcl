source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/rcl_port/straps.tcl

set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set margin 1.0

# north: broadcast in on M3, staging out on M5, both halves mirrored about the
# clock so that bit i of bc_data and out_data share one byte lane
proc split_bus {names} {
  set half [expr {[llength $names] / 2}]
  return [list [lrange $names 0 [expr {$half - 1}]] [lrange $names $half end]]
}
lassign [split_bus [ports_in_order bc_meta*]] bc_meta_low bc_meta_high
lassign [split_bus [ports_in_order bc_data*]] bc_data_low bc_data_high
lassign [split_bus [ports_in_order out_meta*]] out_meta_low out_meta_high
lassign [split_bus [ports_in_order out_data*]] out_data_low out_data_high

set north_m3 [concat $bc_meta_low $bc_data_low \
  [ports_in_order core_rst_n] [ports_in_order core_clk] [ports_in_order bc_valid] [ports_in_order grant] \
  $bc_data_high $bc_meta_high]
set north_m5 [concat $out_meta_low $out_data_low \
  [ports_in_order win_free] [ports_in_order stg_push] [ports_in_order rx_drop] [ports_in_order rx_in_reset] \
  $out_data_high $out_meta_high]
spread_pins north M3 $north_m3 $margin [expr {$width - $margin}]
spread_pins north M5 $north_m5 $margin [expr {$width - $margin}] \
  [list $strap_offset $strap_pitch [expr {2 * $strap_width + $strap_spacing}]]

# south: MAC interface around its clock, scan at both ends
lassign [split_bus [ports_in_order mac_data*]] mac_data_low mac_data_high
set south_m3 [concat [ports_in_order scan_in*] $mac_data_low \
  [ports_in_order mac_valid] [ports_in_order mac_start] [ports_in_order rx_rst_n] [ports_in_order rx_clk] \
  [ports_in_order mac_end] [ports_in_order mac_empty*] [ports_in_order mac_error] \
  $mac_data_high [ports_in_order scan_en] [ports_in_order scan_out*]]
spread_pins south M3 $south_m3 $margin [expr {$width - $margin}]

check_all_pins_placed
