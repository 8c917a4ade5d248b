source scripts/load_layout.tcl

# LIMITS
set max_delay 4.0
set max_spread 1.0
# Each lane has a write and a read pointer, and each register-port FIFO has two.
set expected_buses [expr {4 * 2 + 2 * 2}]

# FIRST STAGES
# A first stage is a stage1 flop of a synchroniser, and its bus is the
# generate block that repeats it. A bus counts when one of its bits comes
# from a Gray register. Synthesis keeps the top bit of a pointer in its
# binary register, so the other bits must name the Gray register.
set register_clocks {}
foreach pin [all_registers -clock_pins] {
    dict set register_clocks [get_full_name $pin] 1
}
set buses {}
foreach cell [get_cells -quiet *stage1*] {
    set name [get_full_name $cell]
    if {![regexp {^(.*)\[(\d+)\]\.u_sync\.stage1} $name -> bus bit]} {
        continue
    }
    set data [get_pins -of_objects $cell -filter "lib_pin_name==D"]
    if {[llength $data] != 1} {
        error "first stage $name has no single D pin"
    }
    set starts [get_fanin -to $data -startpoints_only -flat]
    dict lappend buses $bus [list $bit $data $starts]
}

set rows {}
set found 0
set failed 0
foreach bus [lsort [dict keys $buses]] {
    set bits [dict get $buses $bus]
    set gray 0
    foreach item $bits {
        foreach start [lindex $item 2] {
            if {[string match -nocase *gray* [get_full_name $start]]} {
                set gray 1
            }
        }
    }
    if {!$gray} {
        continue
    }
    incr found

    # Delay from the source clock pin, so clock latency drops out.
    set arrivals {}
    foreach item [lsort -integer -index 0 $bits] {
        lassign $item bit data starts
        if {[llength $starts] != 1 || ![dict exists $register_clocks [get_full_name [lindex $starts 0]]]} {
            lappend rows [format "%-48s %3s %-52s %8s %s" $bus $bit "[llength $starts] start points, not one register" - FAIL]
            set failed 1
            continue
        }
        set start [lindex $starts 0]
        set arrival [expr {max([get_property $data arrival_max_rise], [get_property $data arrival_max_fall])}]
        set delay [expr {$arrival - [get_property $start arrival_max_rise]}]
        lappend arrivals $delay
        set status [expr {$delay <= $max_delay ? "pass" : "FAIL"}]
        if {$status eq "FAIL"} {
            set failed 1
        }
        set source [regsub {/[^/]+$} [get_full_name $start] {}]
        lappend rows [format "%-48s %3d %-52s %8.3f %s" $bus $bit $source $delay $status]
    }
    if {[llength $arrivals] < 2} {
        lappend rows [format "%-48s spread cannot be measured on %d bits FAIL" $bus [llength $arrivals]]
        set failed 1
        continue
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set status [expr {$spread <= $max_spread ? "pass" : "FAIL"}]
    if {$status eq "FAIL"} {
        set failed 1
    }
    lappend rows [format "%-48s spread %.3f ns over %d bits %s" $bus $spread [llength $arrivals] $status]
}

# REPORT
set lines {}
lappend lines "Gray pointer crossings of $layout, mode $mode, corner $corner"
lappend lines "parasitics $parasitics"
lappend lines "limits: $max_delay ns from the source clock pin to the first stage's D, $max_spread ns of spread in a bus"
lappend lines [format "%-48s %3s %-52s %8s %s" bus bit source delay_ns status]
lappend lines {*}$rows
lappend lines "buses found: $found, expected $expected_buses"
if {$found < $expected_buses} {
    set failed 1
}
lappend lines "GRAY BUS [expr {$failed ? "FAIL" : "PASS"}] $mode $corner"

set file [open $reports/gray_bus_${mode}_$corner.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit $failed
