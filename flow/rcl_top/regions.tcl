# the two traffic manager stages are fenced into strips along the west and
# east edges, because the placer otherwise pulls each stage toward the other
# and the 500 ps budget at the pins is lost on the way. A fence also keeps
# other cells out, so the rows beside each strip are left open for the
# buffers between the pins and the flops.
source $::env(FLOW_DIR)/rcl_top/grid.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fence_y0 [expr {int($traffic_y0 * $units)}]
set fence_y1 [expr {int($traffic_y1 * $units)}]

proc fence {name x0 x1 y0 y1 patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    utl::error FLW 140 "fence $name holds no instance"
  }
  utl::info FLW 141 "fence $name: $members instances"
}

set strip [expr {int(20.0 * $units)}]
fence traffic_west [$core xMin] [expr {[$core xMin] + $strip}] $fence_y0 $fence_y1 {u_tm_pipe.west_*}
fence traffic_east [expr {[$core xMax] - $strip}] [$core xMax] $fence_y0 $fence_y1 {u_tm_pipe.tm_out_*}

