set block [ord::get_db_block]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# location of the cell or port that drives a net
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [[$iterm getInst] getBBox]]
    }
  }
  return [centre [[lindex [$net getBTerms] 0] getBBox]]
}

# the scan flop or port behind a chain net, through buffers and inverters
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          return [list port [$port getName]]
        }
      }
      return {none}
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return [list logic [$inst getName]]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {none}
}

# links as stitched: each flop's tap is the net that fed the next scan input,
# so any buffers or inverters on it stay with the flop and keep the chain's
# polarity
array unset next
array unset tap
array unset first
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  lassign [scan_source $net] kind item
  if {$kind eq "flop" && ![info exists next($item)]} {
    set next($item) $inst
    set tap($item) $net
  } elseif {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} $item -> index]} {
    set first($index) $inst
    set start_net($index) $net
  } else {
    utl::error FLW 117 "scan input of [$inst getName] is not a chain link ($kind $item)"
  }
}

# early clock arrival, which is the fast corner's
foreach pin [get_pins */CLK] {
  set arrival([[sta::sta_to_db_pin $pin] getInst]) [get_property $pin arrival_min_rise]
}

# link length from each link's driver to the next scan input
proc chain_length {start order} {
  upvar position position tap_point tap_point
  set length [distance $start $position([lindex $order 0])]
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    incr length [distance $tap_point($from) $position($to)]
  }
  return $length
}

# links whose two flops hang on different clock leaves
proc leaf_changes {order} {
  set count 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
      incr count
    }
  }
  return $count
}

# Clock leaves are taken in order of falling arrival, so that a link between
# leaves captures no later than it launches. Any leaf within 5 ps of the
# latest one left may come next, and the nearest of them is taken to keep the
# wires short.
set window 5
set micron [$block getDbUnitsPerMicron]
set length_before 0
set length_after 0
set changes_before 0
set changes_after 0
foreach index [lsort -integer [array names first]] {
  set order {}
  for {set inst $first($index)} {1} {set inst $next($inst)} {
    lappend order $inst
    set position($inst) [centre [$inst getBBox]]
    if {![info exists next($inst)]} {
      break
    }
    set tap_point($inst) [driver_point $tap($inst)]
  }
  set start [driver_point $start_net($index)]

  # the last flop stays last, so the chain never ends on a synchronizer's
  # first stage
  set last [lindex $order end]
  array unset leaf
  foreach inst [lrange $order 0 end-1] {
    lappend leaf([[[$inst findITerm CLK] getNet] getName]) $inst
  }
  set groups {}
  foreach name [array names leaf] {
    set sum 0.0
    foreach inst $leaf($name) {
      set sum [expr {$sum + $arrival($inst)}]
    }
    lappend groups [list [expr {$sum / [llength $leaf($name)]}] $leaf($name)]
  }
  set groups [lsort -real -decreasing -index 0 $groups]

  set reordered {}
  set point $start
  while {[llength $groups]} {
    set floor [expr {[lindex $groups 0 0] - $window}]
    set best 0
    set best_distance inf
    for {set k 0} {$k < [llength $groups] && [lindex $groups $k 0] >= $floor} {incr k} {
      foreach inst [lindex $groups $k 1] {
        set d [distance $point $position($inst)]
        if {$d < $best_distance} {
          set best $k
          set best_distance $d
        }
      }
    }
    set members [lindex $groups $best 1]
    set groups [lreplace $groups $best $best]

    # nearest flop next inside the leaf
    while {[llength $members]} {
      set best 0
      set best_distance inf
      for {set k 0} {$k < [llength $members]} {incr k} {
        set d [distance $point $position([lindex $members $k])]
        if {$d < $best_distance} {
          set best $k
          set best_distance $d
        }
      }
      set inst [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend reordered $inst
      set point $tap_point($inst)
    }
  }
  lappend reordered $last

  set pin [[lindex $reordered 0] findITerm SI]
  $pin disconnect
  $pin connect $start_net($index)
  foreach from [lrange $reordered 0 end-1] to [lrange $reordered 1 end] {
    set pin [$to findITerm SI]
    $pin disconnect
    $pin connect $tap($from)
  }

  set before [chain_length $start $order]
  set after [chain_length $start $reordered]
  set changes [leaf_changes $order]
  set changes_new [leaf_changes $reordered]
  incr length_before $before
  incr length_after $after
  incr changes_before $changes
  incr changes_after $changes_new
  utl::info FLW 118 [format "chain %d: %d flops on %d clock leaves, links %.0f um (was %.0f um), %d between leaves (was %d)" \
    $index [llength $reordered] [array size leaf] [expr {double($after) / $micron}] [expr {double($before) / $micron}] \
    $changes_new $changes]
}
utl::info FLW 119 [format "scan reorder: links %.0f um (was %.0f um), %d between leaves (was %d)" \
  [expr {double($length_after) / $micron}] [expr {double($length_before) / $micron}] $changes_after $changes_before]
