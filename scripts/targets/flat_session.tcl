proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "flat session: setting $name is missing"
        exit 2
    }
    return [string trim $::env($name)]
}

proc input_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "flat session: input $path is missing or empty"
        exit 2
    }
    return $path
}

set level [setting TARGET_LEVEL]
set mode [setting TARGET_MODE]
set corner [setting TARGET_CORNER]
set report_path [setting TARGET_REPORT]
set arrivals_path [setting TARGET_ARRIVALS]
set trial [expr {[info exists ::env(TARGET_TRIAL)] && $::env(TARGET_TRIAL) eq "1"}]
set partitions {}
if {[info exists ::env(TARGET_PARTITIONS)]} { set partitions [string trim $::env(TARGET_PARTITIONS)] }

# libraries
set libraries [setting TARGET_LIBS]
if {[info exists ::env(TARGET_MACRO_LIBS)]} { lappend libraries {*}$::env(TARGET_MACRO_LIBS) }
foreach library $libraries { read_liberty [input_file $library] }

# netlists, the level's own first
# A partition is read as a module of its own netlist, never as a Liberty cell,
# so every path is timed through its gates.
read_verilog [input_file [setting TARGET_NETLIST]]
if {[llength $partitions]} { read_verilog [input_file [setting TARGET_PARTITION_NETLIST]] }
link_design $level

# parasitics
# A trial of a placed level has no SPEF of its own, and its nets stay unloaded.
set parasitics {}
if {$trial && [info exists ::env(TARGET_SPEF)] && $::env(TARGET_SPEF) eq "none"} {
    lappend parasitics "$level none (trial)"
} else {
    read_spef [input_file [setting TARGET_SPEF]]
    lappend parasitics "$level $::env(TARGET_SPEF)"
}
if {[llength $partitions]} {
    set partition_spef [input_file [setting TARGET_PARTITION_SPEF]]
    foreach instance $partitions {
        if {![llength [get_cells -quiet $instance]]} {
            puts "flat session: partition instance $instance is not in $level"
            exit 2
        }
        read_spef -path $instance $partition_spef
        lappend parasitics "$instance $partition_spef"
    }
}

# constraints
# Input budgets count from the mean arrival of the built tree, which the
# trial of a placed top does not have yet.
set ::clock_tree_built [expr {!$trial}]
read_sdc [input_file [setting TARGET_SDC]]
set_propagated_clock [all_clocks]

# partition crossings
# The top's constraints do not reach inside the partitions, where the receive
# fifo crosses from rx_clk to core_clk. Without these bounds the flat timer
# would take every crossing for a one-cycle path between the two clocks, so
# the partition's own bounds are applied again to each instance, in both modes.
set notes {}
foreach instance $partitions {
    set sync_inputs [get_pins $instance/u_rx_fifo.u_*_sync.meta*/D]
    set fifo_words [get_cells $instance/u_rx_fifo.g_word*.word_q*]
    set word_inputs [get_pins $instance/u_rx_fifo.word_*/D]
    if {![llength $sync_inputs] || ![llength $fifo_words] || ![llength $word_inputs]} {
        puts "flat session: the receive fifo crossings of $instance match nothing"
        exit 2
    }
    set_max_delay 1000 -ignore_clock_latency -to $sync_inputs
    set_false_path -hold -to $sync_inputs
    set_max_delay 1000 -ignore_clock_latency -from $fifo_words -to $word_inputs
    set_false_path -hold -from $fifo_words -to $word_inputs
}
if {[llength $partitions]} {
    lappend notes "the top constraints do not reach the receive fifo crossings inside the partitions; their own bounds (1000 ps, no hold) are applied to each instance"
}

set report [open $report_path w]
puts $report "level $level"
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "trial $trial"
foreach line $parasitics { puts $report "parasitics $line" }
foreach line $notes { puts $report "note $line" }

# annotation
# Drivers without parasitics are counted apart when their net has loads, since
# a dangling output (an adder's unused carry) needs none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "flat session: the parasitic annotation report could not be read"
    exit 2
}
set loaded 0
if {!$trial} {
    foreach line [split $annotation "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        if {![llength $pin]} {
            puts "flat session: unannotated driver $name is not found"
            exit 2
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads]} {
            incr loaded
            puts $report "unannotated $name"
        }
    }
}
puts $report "unannotated_drivers $unannotated"
puts $report "unannotated_loaded $loaded"

# setup and hold
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    puts $report [format "%s wns %.2f tns %.2f failing %d" $check $worst $total $failing]
}

# worst paths
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    set ends [lrange $ends 0 4]
    puts $report "paths $check [llength $ends]"
    foreach end $ends {
        puts $report [format "path %s %.2f %s %s" $check [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    puts $report "begin $check paths"
    with_output_to_variable text { sta::report_path_ends $ends }
    puts $report [string trim $text]
    puts $report "end $check paths"
}

# clock arrivals
# One line per register clock pin and clock, with the late and early arrival
# of the active edge. Clock gates are no registers and are left out.
set arrivals [open $arrivals_path w]
puts $arrivals "clock,period,pin,master,late,early"
set clock_count 0
foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set name [get_name $clock]
    set period [get_property $clock period]
    set edges [list rise [all_registers -rise_clock $clock -edge_triggered -clock_pins] \
        fall [all_registers -fall_clock $clock -edge_triggered -clock_pins]]
    set count 0
    foreach {edge pins} $edges {
        set offset [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
        foreach pin $pins {
            set late [get_property $pin arrival_max_$edge]
            set early [get_property $pin arrival_min_$edge]
            if {![string is double -strict $late] || ![string is double -strict $early]} {
                puts "flat session: no arrival of $name at [get_full_name $pin]"
                exit 2
            }
            puts $arrivals [format "%s,%.2f,%s,%s,%.2f,%.2f" $name $period [get_full_name $pin] \
                [get_property [$pin instance] ref_name] [expr {$late - $offset}] [expr {$early - $offset}]]
            set listed([get_full_name $pin]) 1
            incr count
        }
    }

    # A memory's write clock pin has no register arc in its view, so memory
    # clock pins that the register list leaves out are added by name.
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fake*"] -filter "name =~ *clk"] {
        if {[info exists listed([get_full_name $pin])] || [lsearch -exact [get_full_name [get_property $pin clocks]] $name] < 0} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            puts "flat session: no arrival of $name at [get_full_name $pin]"
            exit 2
        }
        puts $arrivals [format "%s,%.2f,%s,%s,%.2f,%.2f" $name $period [get_full_name $pin] \
            [get_property [$pin instance] ref_name] $late $early]
        incr count
    }
    puts $report "clock $name registers $count"
    incr clock_count
}
close $arrivals
puts $report "clocks $clock_count"
puts $report "complete"
close $report
