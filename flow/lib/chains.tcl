source $::env(FLOW_LIB)/flow.tcl

flow::load detail
set block [ord::get_db_block]

# CLOCK OF EACH FLOP
# The clock is traced back to its port through buffers, inverters and clock
# gates, and every inverter on the way turns the edge.
proc clock_source {iterm} {
    set edge rise
    set net [$iterm getNet]
    while {1} {
        if {$net eq "NULL"} {
            error "[[$iterm getInst] getName] has an open clock"
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [list [[lindex $ports 0] getName] $edge]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {^sg13g2_(inv|clkinv)_} $master]} {
            set net [[$driver findITerm A] getNet]
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            error "clock of [[$iterm getInst] getName] passes $master [$driver getName]"
        }
    }
}

# The Q net of a flop, made if the flop only drives Q_N.
proc output_net {inst} {
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    }
    return [$output getNet]
}

# FLOPS BY DOMAIN
# Repair may have sized a scan flop up (sg13g2_sdfrbpq_2), so scan flops are
# found by the prefix of their master.
set domains {}
set flop_count 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend domains [clock_source [$inst findITerm CLK]] [list $x $y $inst]
    incr flop_count
}
puts "FLOW scan flops: $flop_count in [dict size $domains] clock domains"

# ORDER BY PLACE
# Each domain is walked in bands of band_height um, west to east and back.
set band [flow::dbu $scan_band_height]
proc walk {flops band} {
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {[lindex $flop 1] / $band}] $flop
    }
    set order {}
    foreach row [lsort -integer [dict keys $bands]] {
        set walk [lsort -integer -index 0 [dict get $bands $row]]
        if {$row % 2} {
            set walk [lreverse $walk]
        }
        lappend order {*}$walk
    }
    return $order
}

# CHAINS
# Every chain starts on core_clk flops, so each scan input is timed against the
# core clock in both modes. The other domains follow the core part of one chain
# each, hclk first and then one lane a chain with its falling-edge flops ahead
# of its rising-edge ones. Every change of clock is then a crossing from the
# core that the functional constraints bound. Lengths differ by one flop at
# most.
set core_domain {core_clk rise}
set tails [list [list {hclk rise}]]
foreach lane {0 1 2 3} {
    lappend tails [list [list rx_clk$lane fall] [list rx_clk$lane rise]]
}
foreach domain [dict keys $domains] {
    if {$domain ne $core_domain && $domain ni [concat {*}$tails]} {
        error "scan flops of $domain have no chain"
    }
}
if {[llength $tails] > $scan_chains} {
    error "[llength $tails] other domains for $scan_chains chains"
}

set core_flops [walk [dict get $domains $core_domain] $band]
set start 0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains)}]
    set tail {}
    foreach domain [lindex $tails $chain] {
        if {[dict exists $domains $domain]} {
            foreach flop [walk [dict get $domains $domain] $band] {
                lappend tail [list [lindex $flop 2] $domain]
            }
        }
    }
    set core_length [expr {$length - [llength $tail]}]
    if {$core_length < 1} {
        error "chain $chain has no room for core flops"
    }
    set flops {}
    foreach flop [lrange $core_flops $start [expr {$start + $core_length - 1}]] {
        lappend flops [list [lindex $flop 2] $core_domain]
    }
    incr start $core_length
    lappend flops {*}$tail
    lappend chains $flops
}
if {$start != [llength $core_flops]} {
    error "[expr {[llength $core_flops] - $start}] core flops are left out of the chains"
}

# A chain must not end on the first stage of a synchroniser, whose output would
# then also reach a port, so such a flop changes places with the last other
# flop of its domain in the chain.
set first_stage {(^|\.)stage1\$}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    set last [expr {[llength $flops] - 1}]
    if {[regexp -- $first_stage [flow::plain_name [lindex $flops $last 0]]]} {
        for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
            set flop [lindex $flops $index]
            if {[lindex $flop 1] eq [lindex $flops $last 1] && ![regexp -- $first_stage [flow::plain_name [lindex $flop 0]]]} {
                set flops [lreplace $flops $index $index [lindex $flops $last]]
                set flops [lreplace $flops $last $last $flop]
                break
            }
        }
        if {$index < 0} {
            error "chain $chain can only end on a synchroniser's first stage"
        }
        lset chains $chain $flops
    }
}

# STITCHING
# A lockup latch follows the last flop of a domain. It is open while the next
# flop's clock is low and closes at that flop's edge, which suits both a change
# of clock and a change of edge. It is placed at that flop, inside the tree it
# hangs from, so that a lane tree need not reach out of its fence. A latch open on the low phase of the source
# clock instead would open at the very edge where a flop of the other edge
# takes the bit, and the chain would lose a cycle there.
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster [lindex $tie_high 0]]
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set file [open $reports/scan_chains.txt w]
set lockup_count 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]

    # Scan input, through its port buffer if it has one
    set port [$block findBTerm [format {scan_in[%d]} $chain]]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $port connect $net
    }
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
            set net [[[$iterm getInst] findITerm X] getNet]
            set buffered 1
        }
    }
    # An input that the netlist leaves unread has no port buffer yet: the
    # chain gets one at the pin, so that no port meets a flop directly.
    if {!$buffered} {
        set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_${chain}_buffer"]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
        [$buffer findITerm X] connect $net
        set pin_box [[lindex [$port getBPins] 0] getBBox]
        $buffer setLocation [$pin_box xMin] [$pin_box yMax]
        $buffer setPlacementStatus PLACED
    }

    puts $file "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], [llength $flops] flops"
    set previous ""
    set position 0
    foreach flop $flops {
        lassign $flop inst domain
        if {$previous ne "" && $domain ne [lindex $previous 1]} {
            set name "scan_lockup_${chain}_[incr lockup_count]"
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
            set tie_net [odb::dbNet_create $block "${name}_tie_net"]
            [$tie findITerm [lindex $tie_high 1]] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$inst findITerm CLK] getNet]
            set net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $net
            lassign [$inst getLocation] x y
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            puts $file [format "  lockup %s, open while the clock pin of %s is low" $name [flow::plain_name $inst]]
        }
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
        puts $file [format "  %4d %s (%s %s)" $position [flow::plain_name $inst] {*}$domain]
        incr position
        set previous $flop
    }

    # Scan output, in place of the constant that drove it
    set port [$block findBTerm [format {scan_out[%d]} $chain]]
    set cut $port
    set driven [$port getNet]
    while {$driven ne "NULL"} {
        set driver ""
        foreach iterm [$driven getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
            break
        }
        set cut [$driver findITerm A]
        set driven [$cut getNet]
    }
    if {$driver ne "" && [[$driver getMaster] getName] ni [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
        error "scan_out\[$chain\] is driven by [$driver getName], not by a constant"
    }
    $cut disconnect
    $cut connect $net
    # The eight outputs can share one constant net, which keeps its tie until the last is moved.
    if {$driver ne "" && [llength [$driven getITerms]] == 1 && ![llength [$driven getBTerms]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $driven
    }
    puts $file ""
}
close $file
puts "FLOW scan chains: $scan_chains of [join [lmap flops $chains {llength $flops}] {, }] flops, $lockup_count lockup latches"

# LEGALISATION
detailed_placement
check_placement -verbose

flow::report_cells chains
flow::save chains
