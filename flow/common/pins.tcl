# ports matching a pattern, in bus order
proc ports_in_order {pattern} {
  set block [ord::get_db_block]
  set found {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND} || ![string match $pattern $name]} {
      continue
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      lappend found [list $base $index $name]
    } else {
      lappend found [list $name -1 $name]
    }
  }
  set names {}
  foreach item [lsort -integer -index 1 [lsort -index 0 $found]] {
    lappend names [lindex $item 2]
  }
  return $names
}

# origin, step and count of a layer's tracks across its direction, in database units
proc track_pattern {layer} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list $origin $step $count]
}

# pins spread evenly from begin to end (um) along one edge, on free tracks
# at least two apart, skipping a keep-out {offset pitch width} of straps
proc spread_pins {edge layer names begin end {keepout {}} {depth 0.3}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($units)}]
  lassign [track_pattern $layer] origin step tracks
  set count [llength $names]
  if {$count == 0} {
    return
  }

  # free tracks
  set free {}
  for {set k 0} {$k < $tracks} {incr k} {
    set along [expr {$origin + $k * $step}]
    if {$along < $begin * $units || $along > $end * $units} {
      continue
    }
    if {$keepout ne ""} {
      lassign $keepout offset pitch blocked
      set phase [expr {fmod($along / double($units) - $offset + 0.1, $pitch)}]
      if {$phase < 0} {
        set phase [expr {$phase + $pitch}]
      }
      if {$phase <= $blocked + 0.2} {
        continue
      }
    }
    lappend free $along
  }
  set available [llength $free]
  if {$count > 1 && $available - 1 < 2 * ($count - 1)} {
    utl::error FLW 120 "$count pins on $layer along $edge need [expr {2 * $count - 1}] free tracks, $available found"
  }

  set slot 0
  foreach name $names {
    if {$count == 1} {
      set index [expr {$available / 2}]
    } else {
      set index [expr {($slot * ($available - 1)) / ($count - 1)}]
    }
    incr slot
    set along [expr {[lindex $free $index] / double($units)}]
    switch $edge {
      north {
        set location [list $along [expr {[$die yMax] / double($units) - $depth / 2}]]
        set size [list $width $depth]
      }
      south {
        set location [list $along [expr {[$die yMin] / double($units) + $depth / 2}]]
        set size [list $width $depth]
      }
      west {
        set location [list [expr {[$die xMin] / double($units) + $depth / 2}] $along]
        set size [list $depth $width]
      }
      east {
        set location [list [expr {[$die xMax] / double($units) - $depth / 2}] $along]
        set size [list $depth $width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
}

# every signal port must have a place
proc check_all_pins_placed {} {
  set missing {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] ni {POWER GROUND} && [$port getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$port getName]
    }
  }
  if {[llength $missing]} {
    utl::error FLW 121 "[llength $missing] ports without a place, such as [lrange $missing 0 4]"
  }
}

# ports whose names match a regular expression, in bus order, each once
proc ports_matching {expression {skip {}}} {
  set names {}
  foreach name [ports_in_order *] {
    if {[regexp $expression $name] && $name ni $skip} {
      lappend names $name
    }
  }
  return $names
}
