# A partition's registers are clocked its own tree's latency after its clock
# pin, which its timing view gives as the clock tree path at the slow corner.
proc partition_latency {view_file} {
  set view [open $view_file]
  set text [read $view]
  close $view
  set clock_pin [string first {pin("core_clk")} $text]
  set latencies {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $clock_pin]
    if {$clock_pin < 0 || $at < 0 || ![regexp -start $at {values\("([0-9.]+)} $text -> value]} {
      utl::error FLW 176 "no $kind for core_clk in $view_file"
    }
    lappend latencies $value
  }
  return [expr {([lindex $latencies 0] + [lindex $latencies 1]) / 2.0}]
}

proc register_clock_pins {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        lappend found [get_pins [$inst getName]/CLK]
      } elseif {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# one delay buffer ahead of a clock pin, which may be on a kept cell
proc clock_delay {pin name} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_out
  $inst setDoNotTouch $kept
}

# taps of the trunk against the latest one
proc balance_taps {stage} {
  set latest 0.0
  for {set p 0} {$p < 8} {incr p} {
    set latest [expr {max($latest, [get_property [get_pins clock_trunk_tap$p/Y] arrival_max_rise])}]
  }
  for {set p 0} {$p < 8} {incr p} {
    for {set step 0} {$step < 12} {incr step} {
      set arrival [get_property [get_pins clock_trunk_tap$p/Y] arrival_max_rise]
      if {$latest - $arrival <= $::env(CLOCK_BALANCE_PS)} {
        break
      }
      clock_delay clock_trunk_tap$p/A clock_delay_${stage}_tap${p}_$step
      estimate_parasitics {*}$::clock_estimate
    }
    utl::info FLW 179 [format "tap %d: %.1f ps against %.1f ps, %d delay buffers" $p $arrival $latest $step]
  }
}

# each column of the top's registers against its partition
proc balance_columns {stage} {
  set block [ord::get_db_block]
  set partition [partition_latency $::env(PARTITION_VIEW_SS)]
  utl::info FLW 177 [format "partition core_clk latency %.1f ps" $partition]
  for {set p 0} {$p < 8} {incr p} {
    set column [$block findInst clock_registers$p]
    if {$column eq "NULL"} {
      continue
    }
    set pins [register_clock_pins [[$column findITerm Y] getNet]]
    if {![llength $pins]} {
      utl::info FLW 180 "column $p: no registers behind its tree"
      continue
    }
    for {set step 0} {$step < 16} {incr step} {
      set target [expr {[get_property [get_pins u_port$p/core_clk] arrival_max_rise] + $partition}]
      set miss [expr {$target - [mean_arrival $pins]}]
      if {abs($miss) <= $::env(CLOCK_BALANCE_PS)} {
        break
      }
      if {$miss > 0} {
        clock_delay clock_registers$p/A clock_delay_${stage}_registers${p}_$step
      } else {
        clock_delay u_port$p/core_clk clock_delay_${stage}_port${p}_$step
      }
      estimate_parasitics {*}$::clock_estimate
    }
    utl::info FLW 178 [format "column %d: registers %.1f ps against partition %.1f ps, %d delay buffers" \
      $p [mean_arrival $pins] $target $step]
  }
}
