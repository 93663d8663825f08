proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "view session: setting $name is missing"
        exit 2
    }
    return [string trim $::env($name)]
}

proc input_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "view session: input $path is missing or empty"
        exit 2
    }
    return $path
}

set level [setting TARGET_LEVEL]
set form [setting TARGET_FORM]
set corner [setting TARGET_CORNER]
set report_path [setting TARGET_REPORT]
set pins_path [setting TARGET_PINS]
set partitions [setting TARGET_PARTITIONS]
if {$form ni {views flat}} {
    puts "view session: form $form is neither views nor flat"
    exit 2
}

# libraries
foreach library [setting TARGET_LIBS] { read_liberty [input_file $library] }
if {$form eq "views"} { read_liberty [input_file [setting TARGET_PARTITION_LIB]] }

# netlists
read_verilog [input_file [setting TARGET_NETLIST]]
if {$form eq "flat"} { read_verilog [input_file [setting TARGET_PARTITION_NETLIST]] }
link_design $level
foreach instance $partitions {
    if {![llength [get_cells -quiet $instance]]} {
        puts "view session: partition instance $instance is not in $level"
        exit 2
    }
}

# parasitics
read_spef [input_file [setting TARGET_SPEF]]
if {$form eq "flat"} {
    set partition_spef [input_file [setting TARGET_PARTITION_SPEF]]
    foreach instance $partitions { read_spef -path $instance $partition_spef }
}

# constraints
set ::clock_tree_built 1
read_sdc [input_file [setting TARGET_SDC]]
set_propagated_clock [all_clocks]

# receive fifo crossings
# Flat, the crossings inside each partition are seen by the top constraints,
# which do not bound them, so the partition's own bounds are applied again.
# The views hold them inside their arcs already.
if {$form eq "flat"} {
    foreach instance $partitions {
        set sync_inputs [get_pins $instance/u_rx_fifo.u_*_sync.meta*/D]
        set fifo_words [get_cells $instance/u_rx_fifo.g_word*.word_q*]
        set word_inputs [get_pins $instance/u_rx_fifo.word_*/D]
        if {![llength $sync_inputs] || ![llength $fifo_words] || ![llength $word_inputs]} {
            puts "view session: the receive fifo crossings of $instance match nothing"
            exit 2
        }
        set_max_delay 1000 -ignore_clock_latency -to $sync_inputs
        set_false_path -hold -to $sync_inputs
        set_max_delay 1000 -ignore_clock_latency -from $fifo_words -to $word_inputs
        set_false_path -hold -from $fifo_words -to $word_inputs
    }
}

set report [open $report_path w]
puts $report "level $level"
puts $report "form $form"
puts $report "corner $corner"
puts $report "partitions [llength $partitions]"

# annotation
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "view session: the parasitic annotation report could not be read"
    exit 2
}
puts $report "unannotated_drivers $unannotated"

# whole level
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    puts $report [format "%s wns %.2f tns %.2f failing %d" $check $worst $total $failing]
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    foreach end [lrange $ends 0 0] {
        puts $report [format "worst %s %.2f %s %s" $check [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

# partition pins
# Each partition pin is timed at the top cell pins on its net: the drivers of
# an input, the loads of an output. Those pins are the same in both forms,
# whereas the partition pin itself is a Liberty pin in one and hierarchical in
# the other. A pin with no top cell on its net gets one line with none.
set pins [open $pins_path w]
puts $pins "partition,pin,direction,top_pin,setup,hold"
set count 0
foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
        set name [get_full_name $pin]
        set direction [get_property $pin direction]
        set wanted [expr {$direction eq "input" ? "output" : "input"}]
        set rows {}
        foreach net [get_nets -quiet -of_objects $pin] {
            if {[lindex [split [get_full_name $net] /] 0] in $partitions} continue
            foreach leaf [get_pins -quiet -of_objects $net] {
                set leaf_name [get_full_name $leaf]
                if {[lindex [split $leaf_name /] 0] in $partitions} continue
                if {[get_property $leaf direction] ne $wanted} continue
                set slacks {}
                foreach property {slack_max slack_min} {
                    set slack [get_property $leaf $property]
                    if {![string is double -strict $slack] && $slack ne "INF"} {
                        puts "view session: $property of $leaf_name is '$slack'"
                        exit 2
                    }
                    lappend slacks $slack
                }
                lappend rows [list $leaf_name {*}$slacks]
            }
        }
        if {![llength $rows]} { set rows [list {none none none}] }
        foreach row $rows {
            puts $pins [join [list $instance $name $direction {*}$row] ,]
            incr count
        }
    }
}
close $pins
puts $report "pins $count"
puts $report "complete"
close $report
