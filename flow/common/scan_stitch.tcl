set block [ord::get_db_block]
set db [ord::get_db]

# first placement
set placed 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set placed [$inst isPlaced]
    break
  }
}
if {!$placed} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# clock root of a net, through buffers, inverters and clock gates
proc clock_root {net} {
  global clock_root_memo
  set start $net
  set trail {}
  while {1} {
    if {$net eq "NULL"} {
      set root "none"
      break
    }
    set key [$net getName]
    if {[info exists clock_root_memo($key)]} {
      set root $clock_root_memo($key)
      break
    }
    lappend trail $key
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      set root [expr {[llength $ports] ? [[lindex $ports 0] getName] : "none"}]
      break
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    set inputs [single_input $inst]
    if {$clock_pin ne "NULL"} {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [$clock_pin getNet]
        continue
      }
      set root "register:[$inst getName]"
      break
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      set root "logic:[$inst getName]"
      break
    }
  }
  foreach key $trail {
    set clock_root_memo($key) $root
  }
  return $root
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# the register or port behind a data net, through buffers and inverters
proc data_source {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [list port [[lindex $ports 0] getName]] : {none}}]
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return [list register $inst]
    }
    set inputs [single_input $inst]
    if {[llength $inputs] != 1} {
      return {logic}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {none}
}

# reset inputs are the asynchronous ports
set async_ports {*rst_n*}

# scan flops by clock root
array unset domain_flops
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lappend domain_flops($root) $inst
  set source [data_source [[$inst findITerm D] getNet]]
  if {[lindex $source 0] eq "register"} {
    set other [clock_root [[[lindex $source 1] findITerm CLK] getNet]]
    if {$other ne $root} {
      lappend first_stages [$inst getName]
    }
  } elseif {[lindex $source 0] eq "port"} {
    foreach pattern $async_ports {
      if {[string match $pattern [lindex $source 1]]} {
        lappend first_stages [$inst getName]
      }
    }
  }
}
foreach root [array names domain_flops] {
  utl::info FLW 110 "clock root $root: [llength $domain_flops($root)] scan flops"
}
utl::info FLW 111 "[llength $first_stages] synchronizer first stages"

# chains: scan_out bits that the netlist ties off, each paired with the
# scan_in bit of the same index
proc tied_off {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          return 0
        }
      }
      return 1
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      return 1
    }
    set inputs [single_input $inst]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 1
}

set chains {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$port getName] -> index] && [tied_off [$port getNet]]} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]
set chain_count [llength $chains]
set by_count {}
foreach root [array names domain_flops] {
  lappend by_count [list $root [llength $domain_flops($root)]]
}
set domains {}
foreach item [lsort -integer -decreasing -index 1 $by_count] {
  lappend domains [lindex $item 0]
}
if {$chain_count < [llength $domains]} {
  utl::error FLW 112 "$chain_count chains for [llength $domains] clock roots: chains would mix clocks"
}

# one chain to each clock root, the rest to the root with the longest chains
foreach root $domains {
  set share($root) 1
}
for {set left [expr {$chain_count - [llength $domains]}]} {$left > 0} {incr left -1} {
  set longest ""
  foreach root $domains {
    set length [expr {double([llength $domain_flops($root)]) / $share($root)}]
    if {$longest eq "" || $length > $best} {
      set longest $root
      set best $length
    }
  }
  incr share($longest)
}

# Chains start and end at the edge that holds the scan ports. For ports on
# the west edge the axes are swapped, so that each strip runs east along its
# south half and back west along its north half.
set ::scan_edge [expr {[info exists ::env(SCAN_PORT_EDGE)] ? $::env(SCAN_PORT_EDGE) : "south"}]
if {$::scan_edge ni {south west}} {
  utl::error FLW 116 "scan ports on the $::scan_edge edge are not supported"
}
proc centre {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$::scan_edge eq "west"} {
    return [list $y $x]
  }
  return [list $x $y]
}

# order: strips by x, each strip up its west half and down its east half
set band [expr {5 * [$block getDbUnitsPerMicron]}]
set orders {}
foreach root $domains {
  set items {}
  foreach inst $domain_flops($root) {
    lappend items [list $inst {*}[centre $inst]]
  }
  set items [lsort -integer -index 1 $items]
  set count [llength $items]
  set strips $share($root)
  for {set s 0} {$s < $strips} {incr s} {
    set strip [lrange $items [expr {$s * $count / $strips}] [expr {($s + 1) * $count / $strips - 1}]]
    set half [expr {[llength $strip] / 2}]
    set west {}
    set east {}
    foreach item [lrange $strip 0 [expr {$half - 1}]] {
      lassign $item inst x y
      set row [expr {$y / $band}]
      lappend west [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    foreach item [lrange $strip $half end] {
      lassign $item inst x y
      set row [expr {$y / $band}]
      lappend east [list $inst [expr {-$row}] [expr {$row % 2 ? $x : -$x}]]
    }
    set order {}
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $west]] {
      lappend order [lindex $item 0]
    }
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $east]] {
      lappend order [lindex $item 0]
    }
    lappend orders [list $root $order]
  }
}

# a chain that ended on a synchronizer's first stage would carry its
# unsettled output out of the block, so such a flop is never last
set ordered {}
foreach entry $orders {
  lassign $entry root order
  for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
    if {[lsearch -exact $first_stages [[lindex $order $k] getName]] < 0} {
      break
    }
  }
  if {$k < 0} {
    utl::error FLW 113 "every flop of a chain on $root is a synchronizer first stage"
  }
  set last [lindex $order $k]
  set order [concat [lreplace $order $k $k] [list $last]]
  lappend ordered [list $root $order]
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 114 "port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $pin connect $net
  }
  return $net
}

# remove a net that drives nothing, with the tie-off cells behind it
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {[llength [$net getITerms]] > ($driver eq "NULL" ? 0 : 1)} {
      return
    }
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set inputs [single_input $inst]
      if {[llength $inputs] == 1} {
        set next [[lindex $inputs 0] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# connect
foreach index $chains entry $ordered {
  lassign $entry root order
  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
    remove_dangling $old_net
  }
  set out_name "scan_out\[$index\]"
  if {[$block findNet $out_name] ne "NULL"} {
    set out_name "scan_out_$index"
  }
  set out_net [odb::dbNet_create $block $out_name]
  $port connect $out_net
  set last [lindex $order end]
  set buffer_master [$db findMaster [regsub {^SDF[HL]x\d} [[$last getMaster] getName] BUFx2]]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 115 "chain $index on $root: [llength $order] flops, last [[lindex $order end] getName]"
}
