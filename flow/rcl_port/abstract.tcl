foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_ODB)
read_sdc $::env(FLOW_SDC)

# The functional constraints cut the scan inputs for hold. The views keep
# those hold arcs, so that the top's shift mode times and pads them.
unset_path_exceptions -hold -from [get_ports scan_in*]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# before routing only the rails and straps are drawn, so M1 to M5 are closed
# over the whole block to keep the top's routes off the partition
if {$::env(FLOW_WRITE_LEF)} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_VIEWS)/rcl_port.lef
}

set corner $::env(FLOW_VIEW_CORNER)
write_timing_model -library_name rcl_port_$corner $::env(FLOW_VIEWS)/rcl_port_$corner.lib
