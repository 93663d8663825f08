set block [ord::get_db_block]
set db [ord::get_db]

proc scan_master {db name} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 101 "scan twin $name is not in the loaded libraries"
  }
  return $master
}

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 100 "the block has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# constraints that name a swapped instance are dropped with it, so they are
# written out in full here and read again after the swap
set constraints [file join $::env(OBJECTS_DIR) scan_swap_before.sdc]
write_sdc -no_timestamp $constraints

set swapped 0
set inverted 0
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Q(N?)x(\d)_ASAP7_75t_(\w+)$} $name -> negated drive vt]} {
    lappend flops [list $inst $name $negated $drive $vt]
  } elseif {[regexp {^DFFASR} $name]} {
    utl::error FLW 102 "[$inst getName] ($name) has an asynchronous set or reset and no scan twin"
  }
}

# DFFHQN and SDFH both drive QN as the complement of the captured D, so they
# swap pin for pin, while DFFHQ drives Q true and its twin needs an inverter.
# SE joins scan_en now so that placement sees its load, and SI stays open
# until the chains are stitched.
foreach entry $flops {
  lassign $entry inst name negated drive vt
  set edge [expr {[string match DFFL* $name] ? "L" : "H"}]
  set twin [scan_master $db "SDF${edge}x[expr {min($drive, 4)}]_ASAP7_75t_$vt"]

  set inst_name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set out_net [[$inst findITerm [expr {$negated eq "N" ? "QN" : "Q"}]] getNet]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  $scan_inst setLocation {*}$location
  $scan_inst setOrient $orient
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm SE] connect $enable_net

  if {$negated eq "N"} {
    if {$out_net ne "NULL"} {
      [$scan_inst findITerm QN] connect $out_net
    }
  } else {
    set inverse_net [odb::dbNet_create $block "${inst_name}_scan_qn"]
    [$scan_inst findITerm QN] connect $inverse_net
    set inverter [odb::dbInst_create $block [scan_master $db "INVx2_ASAP7_75t_$vt"] "${inst_name}_scan_inv"]
    [$inverter findITerm A] connect $inverse_net
    if {$out_net ne "NULL"} {
      [$inverter findITerm Y] connect $out_net
    }
    incr inverted
  }
  incr swapped
}

read_sdc $constraints

utl::info FLW 103 "scan swap: $swapped flops, $inverted with an output inverter"
