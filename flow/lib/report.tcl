source $::env(FLOW_LIB)/flow.tcl

set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
flow::load $stage
# Clocks are propagated once the trees exist, and port budgets follow them.
if {$stage ni {place repair detail chains}} {
    set ::clock_tree_built 1
}
flow::read_constraints $mode
estimate_parasitics -placement

# CONSTRAINED PATHS
# Every endpoint must be timed and every input must have a delay, so any
# warning from check_setup fails the report. The exceptions are a scan input
# before the chains are stitched, and the clock pin of a spare flop, which is
# tied low until a fix uses it. Both are counted.
tee -variable setup_log -quiet "check_setup -verbose"
puts -nonewline $setup_log
set open_scan 0
set spare_clocks 0
set unclocked 0
set problems {}
foreach line [split $setup_log \n] {
    if {[regexp {^\s+(\S+/SCD)$} $line -> name] && [[sta::find_pin $name] net] eq "NULL"} {
        incr open_scan
    } elseif {[regexp {^\s+spare_\d+_flop_\d+/CLK$} $line]} {
        incr spare_clocks
    } elseif {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> unclocked]} {
        continue
    } elseif {[string trim $line] ne "" && ![regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
        lappend problems $line
    }
}
if {$unclocked != $spare_clocks} {
    lappend problems "$unclocked unclocked register pins, of which $spare_clocks are spare flop clocks"
}
if {[llength $problems]} {
    error "check_setup in $mode at $stage:\n[join $problems \n]"
}
if {$open_scan && $stage ni {place repair detail}} {
    error "$open_scan scan inputs are open after the chains were stitched"
}
if {$open_scan} {
    puts "FLOW check_setup $mode: $open_scan scan inputs wait for the chains, $spare_clocks spare flop clocks tied, nothing else unconstrained"
} else {
    puts "FLOW check_setup $mode: clean, $spare_clocks spare flop clocks tied"
}

# SLACK BY CORNER
set file [open $reports/timing_${stage}_$mode.txt w]
foreach corner $corners {
    set scene [get_scenes $corner]
    set figures {}
    foreach side {max min} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        lappend figures [format %.3f $worst] [format %.3f $total]
    }
    set line [format "FLOW timing %s %s %s: setup WNS %s TNS %s, hold WNS %s TNS %s" $stage $mode $corner {*}$figures]
    puts $line
    puts $file $line
}
close $file

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/paths_${stage}_${mode}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/paths_${stage}_${mode}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules_${stage}_$mode.txt
