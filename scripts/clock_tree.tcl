source scripts/load_layout.tcl

# TARGETS
# Insertion and skew in ns at the slow corner in functional mode.
set targets {
    core_clk {3.0 0.8}
    hclk {2.7 0.8}
    rx_clk0 {1.5 0.5}
    rx_clk1 {1.5 0.5}
    rx_clk2 {1.5 0.5}
    rx_clk3 {1.5 0.5}
}
set judged [expr {$corner eq "slow" && $mode eq "func"}]

# CLOCK SLEW LIMIT
# Every set_max_transition -clock_path in the mode's constraints is read, and
# a form this script cannot read stops it.
set slew_limits {}
set file [open $sdc]
foreach line [split [read $file] \n] {
    if {![regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments] || ![regexp -- {-clock_path} $arguments]} {
        continue
    }
    set value ""
    if {[regexp {^(.*)\[(get_clocks\s+[^\]]+|all_clocks)\]\s*$} $arguments -> options clocks]} {
        foreach option $options {
            if {[string is double -strict $option] && $value eq ""} {
                set value $option
            } elseif {$option ne "-clock_path"} {
                set value ""
                break
            }
        }
    }
    if {$value eq ""} {
        error "cannot read the clock slew limit in $sdc: $line"
    }
    foreach clock [eval $clocks] {
        dict set slew_limits [get_name $clock] $value
    }
}
close $file

# SINKS
# Register clock pins take latch enables and the memories' clock pins too.
set sinks {}
set registers {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] 1
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
}

# TREE WALK
# Each clock is followed from its port through buffers, inverters, gates and
# any other logic to the sinks, counting inversions. A clock that reaches a
# register's data pin is counted and fails the clock.
set results {}
set slew_misses {}
set worst_slew {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_property $clock sources]
    set waveform [sta::Clock_waveform $clock]
    set port_net [[$block findBTerm [get_full_name $port]] getNet]
    if {$port_net eq "NULL"} {
        error "clock port [get_full_name $port] is not connected"
    }
    set queue [list [list [get_nets [$port_net getName]] 0]]
    set visited {}
    set tree_pins {}
    set clock_sinks {}
    set data_loads 0
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        foreach load [get_pins -of_objects $net -filter "direction==input"] {
            set load_name [get_full_name $load]
            set cell [get_cells -of_objects $load]
            set cell_name [get_full_name $cell]
            if {[dict exists $sinks $load_name]} {
                lappend clock_sinks [list $load $parity]
                continue
            }
            if {[dict exists $registers $cell_name]} {
                incr data_loads
                continue
            }
            if {[dict exists $visited $cell_name]} {
                continue
            }
            dict set visited $cell_name 1
            lappend tree_pins $load
            set inverts [get_property [get_lib_cells -of_objects $cell] is_inverter]
            foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                lappend tree_pins $output
                set output_net [get_nets -quiet -of_objects $output]
                if {$output_net ne ""} {
                    lappend queue [list $output_net [expr {$parity ^ $inverts}]]
                }
            }
        }
    }

    # Latency is the rising arrival at the sink less the time of the source
    # edge that causes it, so the inverted branch counts from the falling edge.
    set latencies {}
    set inverted {}
    foreach item $clock_sinks {
        lassign $item pin parity
        set edge [expr {[lindex $waveform $parity] * 1e9}]
        set latency [expr {[get_property $pin arrival_max_rise] - $edge}]
        lappend latencies $latency
        if {$parity} {
            lappend inverted $latency
        }
    }
    if {![llength $latencies]} {
        error "clock $name reaches no sink"
    }
    set insertion [tcl::mathfunc::max {*}$latencies]
    set earliest [tcl::mathfunc::min {*}$latencies]
    set skew [expr {$insertion - $earliest}]
    set status info
    if {[dict exists $targets $name]} {
        lassign [dict get $targets $name] insertion_target skew_target
        if {$judged} {
            set status [expr {$insertion <= $insertion_target && $skew <= $skew_target && !$data_loads ? "pass" : "FAIL"}]
        }
    } else {
        lassign {- -} insertion_target skew_target
        if {$judged} {
            set status FAIL
        }
    }
    lappend results [list $name [llength $latencies] [llength $inverted] [llength $tree_pins] $earliest $insertion $skew $insertion_target $skew_target $data_loads $status]
    if {[llength $inverted]} {
        set branch_max [tcl::mathfunc::max {*}$inverted]
        set branch_min [tcl::mathfunc::min {*}$inverted]
        lappend results [list "$name inverted" [llength $inverted] [llength $inverted] - $branch_min $branch_max [expr {$branch_max - $branch_min}] - - 0 info]
    }

    # Slew at every pin of the tree, sinks included.
    set worst 0.0
    foreach pin [concat $tree_pins [lmap item $clock_sinks {lindex $item 0}]] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set worst [expr {max($worst, $slew)}]
        if {[dict exists $slew_limits $name] && $slew > [dict get $slew_limits $name]} {
            lappend slew_misses [format "%s %s %.3f ns over %s" $name [get_full_name $pin] $slew [dict get $slew_limits $name]]
        }
    }
    dict set worst_slew $name $worst
}

# REPORT
set lines {}
lappend lines "clock tree of $layout, mode $mode, corner $corner"
lappend lines "parasitics $parasitics"
if {!$judged} {
    lappend lines "targets apply at the slow corner in func, so this table is for information"
}
lappend lines [format "%-18s %6s %8s %6s %9s %9s %7s %7s %7s %5s %9s %s" clock sinks inverted tree min_ns insertion skew target skew_tgt data max_slew status]
foreach row $results {
    lassign $row name count inverted tree earliest insertion skew insertion_target skew_target data_loads status
    set slew [expr {[dict exists $worst_slew $name] ? [format %.3f [dict get $worst_slew $name]] : "-"}]
    lappend lines [format "%-18s %6d %8d %6s %9.3f %9.3f %7.3f %7s %7s %5d %9s %s" \
        $name $count $inverted $tree $earliest $insertion $skew $insertion_target $skew_target $data_loads $slew $status]
}
if {[dict size $slew_limits]} {
    lappend lines "clock slew limits: $slew_limits, [llength $slew_misses] pins over"
    lappend lines {*}[lrange $slew_misses 0 49]
} else {
    lappend lines "clock slew: $sdc sets no set_max_transition -clock_path, so no limit is judged"
}

set failed [expr {[llength $slew_misses] > 0}]
foreach row $results {
    if {[lindex $row end] eq "FAIL"} {
        set failed 1
    }
}
foreach name [dict keys $targets] {
    if {[lsearch -index 0 -exact $results $name] < 0} {
        lappend lines "clock $name is not in the constraints"
        set failed 1
    }
}
lappend lines "CLOCK TREE [expr {$failed ? "FAIL" : "PASS"}] $mode $corner[expr {$judged ? "" : ", slew only"}]"

set file [open $reports/clock_tree_${mode}_$corner.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit $failed
