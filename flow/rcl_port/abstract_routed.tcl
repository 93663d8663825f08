foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_ODB)
read_sdc $::env(FLOW_SDC)

# The functional constraints cut the scan inputs for hold. The views keep
# those hold arcs, so that the top's shift mode times and pads them.
unset_path_exceptions -hold -from [get_ports scan_in*]
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

if {$::env(FLOW_WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_VIEWS)/rcl_port.lef
}

set corner $::env(FLOW_VIEW_CORNER)
write_timing_model -library_name rcl_port_$corner $::env(FLOW_VIEWS)/rcl_port_$corner.lib
