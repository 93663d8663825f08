foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_BAD_NETLIST)
link_design tiny
initialize_floorplan -die_area {0 0 10.8 10.8} -core_area {1.08 1.08 9.72 9.72} -site asap7sc7p5t
write_db $::env(HANDOFF_BAD_ODB)
