source flow/grenadine_ftr/setup.tcl

set top grenadine_ftr
set side $::env(TIMING_SIDE)
set corner $::env(TIMING_CORNER)
set reports $::env(OWN_REPORTS)
set result $reports/view_timing_${side}_$corner.tsv
file mkdir $reports
file delete $result

proc need {path} {
    if {![file isfile $path]} {
        error "missing $path"
    }
    return $path
}

# ONE CORNER
define_corners $corner
foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
}

if {$side eq "flat"} {

    # FLAT BLOCK
    # The routed database with sign-off's extraction of the corner, and the
    # functional constraints as sign-off reads them.
    read_db [need $::env(TIMING_LAYOUT)]
    set spef [need $::env(TIMING_SPEF)]
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    set origin "layout [file normalize $::env(TIMING_LAYOUT)], parasitics [file normalize $spef]"

} elseif {$side eq "model"} {

    # WRAPPER TOP
    # The block is one Liberty cell in a top whose ports carry its pins' names,
    # so that the functional constraints apply at the top's ports unchanged.
    set model [need $::env(TIMING_MODEL)]
    read_liberty -corner $corner $model
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef [need $::env(TIMING_ABSTRACT)]
    set library [file rootname [file tail $model]]
    set cell [get_lib_cells $library/$top]
    set declarations {}
    set connections {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set name [get_name $port]
        if {$name in {VDD VSS}} {
            continue
        }
        set range ""
        if {[$port is_bus]} {
            set members [$port member_iterator]
            set indices {}
            while {[$members has_next]} {
                set member [$members next]
                regexp {\[(\d+)\]$} [get_name $member] -> index
                lappend indices $index
            }
            $members finish
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
            set direction [get_property $member direction]
        } else {
            set direction [get_property $port direction]
        }
        lappend declarations "    $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    $iterator finish
    set wrapper $reports/view_timing_top_$corner.v
    set file [open $wrapper w]
    puts $file "module ${top}_top ([join [lmap item $connections {regsub {^\.(\w+)\(.*$} $item {\1}}] {, }]);"
    puts $file [join $declarations \n]
    puts $file "    $top u_block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${top}_top
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    set origin "model [file normalize $model] in $wrapper"

} else {
    error "TIMING_SIDE is $side, neither flat nor model"
}

# MEAN CLOCK ARRIVAL
# The flat budgets count from the mean arrival at the registers. The top has
# no registers of its own, so its budgets count from the pin.
set arrivals {}
foreach clock {core_clk hclk} {
    if {$side eq "flat"} {
        lappend arrivals $clock [format %.4f [mean_clock_arrival $clock]]
    } else {
        lappend arrivals $clock 0.0
    }
}

# PORT SLACKS
# The worst setup and hold path that starts or ends at each port. A port that
# no path reaches (a constant, an unread input or a clock) gets no figure.
set rows {}
foreach object [get_ports *] {
    set port [get_name $object]
    set direction [get_property $object direction]
    if {$port in {core_clk hclk rx_clk0 rx_clk1 rx_clk2 rx_clk3 VDD VSS}} {
        continue
    }
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set figures {}
    foreach delay {max min} {
        # One path comes back for each path group (a clock, or the
        # asynchronous checks), and the worst of them is kept.
        set worst ""
        foreach path [find_timing_paths $option $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_name [get_property $path endpoint_clock]]]
            }
        }
        if {$worst eq ""} {
            lappend figures - -
        } else {
            lappend figures [format %.4f [lindex $worst 0]] [lindex $worst 1]
        }
    }
    lassign $figures setup setup_clock hold hold_clock
    lappend rows [join [list $port $direction $setup $setup_clock $hold $hold_clock] \t]
}

set file [open $result w]
puts $file "# $side $corner: $origin"
puts $file "# mean clock arrival: $arrivals"
puts $file [join [lsort -dictionary $rows] \n]
close $file
puts "VIEW TIMING $side $corner: [llength $rows] ports written to $result"
