lassign $argv top out threads
if {$top eq "" || $out eq ""} {
    puts stderr "usage: gatesyn tools/synth.tcl TOP OUT_DIR \[THREADS\]"
    exit 2
}
if {$threads eq ""} { set threads 4 }
set_thread_count $threads
file mkdir $out/reports

# libraries
# The slow corner is read with standard cells first, since the first library sets
# the units (ps, fF). SLVT is kept back for repair after placement.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# barred cells
# Flops without a scan twin are barred, because layout swaps every DFFHQN for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*}

# registers keep their names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set sources [list rtl/rcl_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
    if {$file ni $sources} { lappend sources $file }
}
if {$top eq "rcl_top"} {
    read_rtl -top $top -blackbox rcl_port {*}$sources
} else {
    read_rtl -top $top {*}$sources
}
link_design $top

# clock gates of the wrapper stay, also those that are always enabled
set gates [get_cells -quiet *u_icg]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir /opt/signoff constraints/$top.func.sdc

synthesize -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_estimate -path_count 20 > $out/reports/estimate.txt
report_checks -path_count 20 -group_path_count 5 -digits 1 > $out/reports/checks.txt
report_wns -digits 1 > $out/reports/wns.txt
report_tns -digits 1 > $out/reports/tns.txt
