# a copy of the routed top with one standard cell moved onto another
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
    lappend cells $inst
    if {[llength $cells] == 2} {
      break
    }
  }
}
lassign $cells moved fixed
$moved setLocation {*}[$fixed getLocation]
write_db $::env(FLOW_BAD_ODB)
