proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "top view session: setting $name is missing"
        exit 2
    }
    return [string trim $::env($name)]
}

proc input_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "top view session: input $path is missing or empty"
        exit 2
    }
    return $path
}

set form [setting TARGET_FORM]
set corner [setting TARGET_CORNER]
set report_path [setting TARGET_REPORT]
set ports_path [setting TARGET_PORTS]
set sdc [input_file [setting TARGET_SDC]]
if {$form ni {view flat}} {
    puts "top view session: form $form is neither view nor flat"
    exit 2
}

# libraries
foreach library [setting TARGET_LIBS] { read_liberty [input_file $library] }
if {$form eq "view"} {
    set view [input_file [setting TARGET_VIEW]]
    read_liberty $view
}

# netlists
if {$form eq "flat"} {
    set partitions [setting TARGET_PARTITIONS]
    read_verilog [input_file [setting TARGET_NETLIST]]
    read_verilog [input_file [setting TARGET_PARTITION_NETLIST]]
    link_design rcl_top
    foreach instance $partitions {
        if {![llength [get_cells -quiet $instance]]} {
            puts "top view session: partition instance $instance is not in rcl_top"
            exit 2
        }
    }
} else {
    read_verilog [input_file [setting TARGET_WRAPPER]]
    link_design [setting TARGET_WRAPPER_MODULE]
    if {[llength [get_cells *]] != 1} {
        puts "top view session: the wrapper holds [llength [get_cells *]] cells, not one"
        exit 2
    }
}

# parasitics
if {$form eq "flat"} {
    read_spef [input_file [setting TARGET_SPEF]]
    set partition_spef [input_file [setting TARGET_PARTITION_SPEF]]
    foreach instance $partitions { read_spef -path $instance $partition_spef }
}

# budget references of the view
# Budgets on a clock that the view lists with a register reference count, at
# the chip, from the insertion delay at the view's clock pin. They are launched
# and captured here by a virtual clock of the same period whose source latency
# is that insertion, late and early, at the slew that the driving cell gives,
# or with TARGET_LATENCY=reference the arrival at the reference register that
# the clock report gives. Budgets on the other clocks count from their port,
# as in the flat session.
if {$form eq "view"} {
    set latency_source [setting TARGET_LATENCY]
    if {$latency_source ni {view reference}} {
        puts "top view session: latency $latency_source is neither view nor reference"
        exit 2
    }
    set registered {}
    set channel [open [input_file [setting TARGET_CLOCKS]]]
    while {[gets $channel line] >= 0} {
        if {[regexp {^  (\S+): \d+ ports, (\S+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> clock pin late early]} {
            dict set registered $clock [list $pin $late $early]
        } elseif {[regexp {^  (\S+): \d+ ports, the clock's own port$} $line -> clock]} {
            set ported($clock) 1
        }
    }
    close $channel
    if {![dict size $registered]} {
        puts "top view session: no budget reference could be read from $::env(TARGET_CLOCKS)"
        exit 2
    }

    set uncertainties {}
    set channel [open $sdc]
    while {[gets $channel line] >= 0} {
        if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) \[get_clocks (\S+)\]$} $line -> side value pattern]} {
            lappend uncertainties $side $value $pattern
        }
    }
    close $channel

    set budget_lines {}
    proc at_mean_arrival {clock} {
        if {![dict exists $::registered $clock]} {
            if {![info exists ::ported($clock)]} {
                puts "top view session: clock $clock has no budget reference in $::env(TARGET_CLOCKS)"
                exit 2
            }
            return [list -clock $clock]
        }
        set budget ${clock}_budget
        if {![llength [get_clocks -quiet $budget]]} {
            set_propagated_clock [get_clocks $clock]
            with_output_to_variable text { report_clock_latency -include_internal_latency -clock $clock -digits 2 }
            if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n} $text -> early late]} {
                puts "top view session: the insertion delay of $clock at the view could not be read"
                exit 2
            }
            lassign [dict get $::registered $clock] pin reference_late reference_early
            lappend ::budget_lines [format "budget_clock %s %s view %.2f %.2f reference %s %.2f %.2f" \
                $clock $::latency_source $late $early $pin $reference_late $reference_early]
            if {$::latency_source eq "reference"} {
                set late $reference_late
                set early $reference_early
            }

            create_clock -name $budget -period [get_property [get_clocks $clock] period]
            set_clock_latency -source -late $late [get_clocks $budget]
            set_clock_latency -source -early $early [get_clocks $budget]
            foreach {side value pattern} $::uncertainties {
                if {[string match $pattern $clock]} {
                    set_clock_uncertainty -$side $value [get_clocks $budget]
                }
            }
        }
        return [list -clock $budget]
    }
}

# constraints
# In the view the helper that places budgets at the registers is replaced by
# the references above, and the constraints on inner pins match nothing. The
# derates stay, since the view's delay arcs are written without them.
if {$form eq "flat"} {
    set ::clock_tree_built 1
    read_sdc $sdc
} else {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    if {![regsub -line {^source /opt/signoff/sdc.tcl$} $text "" text]} {
        puts "top view session: $sdc does not source the budget helper"
        exit 2
    }
    set view_sdc [file rootname $report_path].view.sdc
    set channel [open $view_sdc w]
    puts -nonewline $channel $text
    close $channel
    read_sdc $view_sdc
}
set_propagated_clock [get_clocks * -filter "is_virtual == 0"]

# receive fifo crossings
# Flat, the partitions' own bounds on the crossings are applied again, since
# the top constraints do not reach them.
if {$form eq "flat"} {
    foreach instance $partitions {
        set sync_inputs [get_pins $instance/u_rx_fifo.u_*_sync.meta*/D]
        set fifo_words [get_cells $instance/u_rx_fifo.g_word*.word_q*]
        set word_inputs [get_pins $instance/u_rx_fifo.word_*/D]
        if {![llength $sync_inputs] || ![llength $fifo_words] || ![llength $word_inputs]} {
            puts "top view session: the receive fifo crossings of $instance match nothing"
            exit 2
        }
        set_max_delay 1000 -ignore_clock_latency -to $sync_inputs
        set_false_path -hold -to $sync_inputs
        set_max_delay 1000 -ignore_clock_latency -from $fifo_words -to $word_inputs
        set_false_path -hold -from $fifo_words -to $word_inputs
    }
}

set report [open $report_path w]
puts $report "form $form"
puts $report "corner $corner"
if {$form eq "view"} {
    puts $report "view $view"
    foreach line $budget_lines { puts $report $line }
}

# whole level
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    puts $report [format "%s wns %.2f" $check $worst]
}

# ports
# The slack at a port is that of its worst path to the first register or
# from the last one, or INF where nothing times it.
set ports [open $ports_path w]
puts $ports "port,direction,setup,hold"
set count 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set slacks {}
    foreach property {slack_max slack_min} {
        set slack [get_property $port $property]
        if {![string is double -strict $slack] && $slack ne "INF"} {
            puts "top view session: $property of $name is '$slack'"
            exit 2
        }
        lappend slacks $slack
    }
    puts $ports [join [list $name [get_property $port direction] {*}$slacks] ,]
    incr count
}
close $ports
puts $report "ports $count"
puts $report "complete"
close $report
