read_db $::env(FLOW_ODB)
write_def $::env(FLOW_DEF)

# netlist without the tap cells, which have no logic view
if {[info exists ::env(FLOW_VERILOG)]} {
  set taps {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        lappend taps [$master getName]
      }
    }
  }
  write_verilog -remove_cells $taps $::env(FLOW_VERILOG)
}
