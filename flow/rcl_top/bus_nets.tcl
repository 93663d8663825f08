# nets of the broadcast, the gather and the traffic manager bus, with every
# repeater net behind them
proc bus_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# nets from a pin forward through repeaters, and through OR gates if asked
proc nets_forward {net through_or} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_repeater $inst] && !($through_or && [string match OR* [[$inst getMaster] getName]])} {
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend pending [$pin getNet]
        }
      }
    }
  }
  return $found
}

# nets from a load back through repeaters to the driving register
proc nets_backward {net} {
  set found {}
  while {$net ne "NULL"} {
    lappend found $net
    set driver [bus_driver $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $found
}

set block [ord::get_db_block]
set bus_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match {u_tm_pipe.west_*} $name] && [string match SDF* $master]} {
    lappend bus_nets {*}[nets_forward [[$inst findITerm QN] getNet] 0]
  } elseif {$master eq "rcl_port"} {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      if {[regexp {^out_(data|meta)} $pin]} {
        lappend bus_nets {*}[nets_forward [$iterm getNet] 1]
      } elseif {[regexp {^bc_(data|meta|valid)} $pin]} {
        lappend bus_nets {*}[nets_backward [$iterm getNet]]
      }
    }
  }
}
set bus_names {}
foreach net $bus_nets {
  lappend bus_names [$net getName]
}
set bus_names [lsort -unique $bus_names]
if {[llength $bus_names] < 1500} {
  utl::error FLW 160 "only [llength $bus_names] bus nets found"
}
