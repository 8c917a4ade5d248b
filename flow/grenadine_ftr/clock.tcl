source $::env(FLOW_LIB)/flow.tcl

flow::load chains
flow::read_constraints func
set block [ord::get_db_block]

# CLOCK WIRES
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# CORE TRUNK
# The trunk is placed from the floorplan: a root buffer at the core_clk pin, a
# repeater halfway up the spine and a branch point at the spine's centre, which
# drives one tap for the spine and one for each column and for the part above
# them. The south band's tap hangs from the root. Every core_clk sink is moved
# to the tap of its part, and the tree builder works only below the taps.
lassign [dict get $macro_regions west_column] - column_bottom west_edge column_top
lassign [dict get $macro_regions east_column] east_edge
set spine_x [expr {($west_edge + $east_edge) / 2.0}]
set centre_y [expr {($column_bottom + $column_top) / 2.0}]
set clock_port [$block findBTerm core_clk]
set pin_x [flow::um [[[lindex [$clock_port getBPins] 0] getBBox] xMin]]

set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set trunk [list \
    root source $pin_x 12 \
    south root $pin_x [expr {$column_bottom / 2}] \
    repeater root $spine_x [expr {$centre_y / 2}] \
    centre repeater $spine_x $centre_y \
    spine centre [expr {$spine_x + 20}] [expr {$centre_y + 20}] \
    west centre [expr {$west_edge + 10}] $centre_y \
    east centre [expr {$east_edge - 10}] $centre_y \
    top centre $spine_x [expr {$column_top + 30}]]
set clock_net [$clock_port getNet]
set sinks [$clock_net getITerms]
set nets [dict create source $clock_net]
foreach {name parent x y} $trunk {
    set buffer [odb::dbInst_create $block $trunk_master "clock_trunk_$name"]
    [$buffer findITerm A] connect [dict get $nets $parent]
    set net [odb::dbNet_create $block "clock_trunk_${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setLocation [flow::dbu $x] [flow::dbu $y]
    $buffer setPlacementStatus PLACED
    dict set nets $name $net
    puts [format "FLOW trunk %s at (%.1f, %.1f), fed by %s" $name $x $y $parent]
}

# Sinks by part of the floorplan
set moved {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set x [flow::um $x]
    set y [flow::um $y]
    if {$y < $column_bottom} {
        set tap south
    } elseif {$y >= $column_top} {
        set tap top
    } elseif {$x < $west_edge} {
        set tap west
    } elseif {$x > $east_edge} {
        set tap east
    } else {
        set tap spine
    }
    $iterm disconnect
    $iterm connect [dict get $nets $tap]
    dict incr moved $tap
}
puts "FLOW trunk taps: $moved"

# TREES
# Every net below a tap, a clock gate, the lane inverters and the other clock
# ports is named, because the builder leaves an unnamed net without a tree.
# The names go in as one plain string, since a Tcl list would brace the
# escaped brackets and the builder would not find them.
set tree_nets [lmap tap {south spine west east top} {[dict get $nets $tap] getName}]
set port_inverters {}
foreach port {hclk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    set net [[$block findBTerm $port] getNet]
    lappend tree_nets [$net getName]
    foreach iterm [$net getITerms] {
        if {[regexp {^sg13g2_inv_} [[[$iterm getInst] getMaster] getName]]} {
            lappend tree_nets [[[[$iterm getInst] findITerm Y] getNet] getName]
            lappend port_inverters $port [$iterm getInst]
        }
    }
}
foreach gate [flow::insts_of_master sg13g2_slgcp_1] {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
puts "FLOW tree nets: [llength $tree_nets]"

# Leaves take at most eight sinks, the fanout limit of the IHP cells. At 100 um
# between buffers the widest gated tree was twelve levels deep and reached
# 3.07 ns; a buffer drives 250 um of Metal4 with little delay.
clock_tree_synthesis -clk_nets [join $tree_nets] \
    -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 250 -apply_ndr none
repair_clock_nets

# LANE INVERTERS
# The builder hangs each Q-capture inverter from a leaf of its lane tree, which
# puts the falling-edge flops over 0.5 ns behind the others. The inverter is
# moved back to the port net, ahead of the tree.
foreach {port inverter} $port_inverters {
    set input [$inverter findITerm A]
    $input disconnect
    $input connect [[$block findBTerm $port] getNet]
    puts "FLOW inverter [$inverter getName] moved to the $port port net"
}
detailed_placement
estimate_parasitics -placement

# PROPAGATED CLOCKS
# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
flow::read_constraints func
estimate_parasitics -placement

# LATENCY BALANCING
# The builder balances each listed net on its own, so the gated branches and
# the leaves that hang straight from the trunk taps reach their registers up to
# 1.8 ns apart. Every branch that starts early gets a chain of buffers at its
# root: at the clock pin of its gate, or between a tap tree's leaf net and its
# registers. A buffer is first taken as 0.12 ns, and two more rounds take up
# what that estimate leaves.
set clock_window 0.5
set clock_delay_buffer sg13g2_buf_2
set clock_delay_estimate 0.12
set sink_pins {}
foreach pin [all_registers -clock_pins] {
    dict set sink_pins [get_full_name $pin] 1
}

proc tree_loads {net} {
    return [get_pins -quiet -of_objects $net -filter "direction==input"]
}

proc branch_arrivals {net} {
    set arrivals {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach load [tree_loads $net] {
            set cell [get_cells -of_objects $load]
            set master [get_property [get_lib_cells -of_objects $cell] name]
            if {[dict exists $::sink_pins [get_full_name $load]] || ![regexp {^sg13g2_(buf|inv|slgcp)} $master]} {
                lappend arrivals [get_property $load arrival_max_rise]
                continue
            }
            foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                set output_net [get_nets -quiet -of_objects $output]
                if {$output_net ne ""} {
                    lappend queue $output_net
                }
            }
        }
    }
    return $arrivals
}

# Branches of one clock: each clock gate by its clock pin, and each leaf net
# above the gates by its register loads.
proc clock_branches {port} {
    set branches {}
    set queue [list [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set registers {}
        foreach load [tree_loads $net] {
            set cell [get_cells -of_objects $load]
            set master [get_property [get_lib_cells -of_objects $cell] name]
            if {[regexp {^sg13g2_slgcp} $master]} {
                set gate_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
                lappend branches [list $load [branch_arrivals $gate_net]]
            } elseif {[dict exists $::sink_pins [get_full_name $load]] || ![regexp {^sg13g2_(buf|inv)} $master]} {
                lappend registers $load
            } else {
                lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
            }
        }
        if {[llength $registers]} {
            lappend branches [list $registers [lmap pin $registers {get_property $pin arrival_max_rise}]]
        }
    }
    return $branches
}

set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set delay_count 0
proc insert_delay {pins count} {
    set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
    set net [[lindex $iterms 0] getNet]
    lassign [[[lindex $iterms 0] getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set name "clock_delay_[incr ::delay_count]"
        set buffer [odb::dbInst_create [ord::get_db_block] $::delay_master $name]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

set unit_delay $clock_delay_estimate
for {set round 1} {$round <= 3} {incr round} {
    set branches [clock_branches core_clk]
    set latest [tcl::mathfunc::max {*}[concat {*}[lmap branch $branches {lindex $branch 1}]]]
    set earliest [tcl::mathfunc::min {*}[concat {*}[lmap branch $branches {lindex $branch 1}]]]
    set floor [expr {$latest - $clock_window}]
    set added 0
    set wanted 0.0
    foreach branch $branches {
        lassign $branch pins arrivals
        set early [tcl::mathfunc::min {*}$arrivals]
        set late [tcl::mathfunc::max {*}$arrivals]
        set delay [expr {min($floor - $early, $latest - $late)}]
        set count [expr {int(round($delay / $unit_delay))}]
        if {$count > 0} {
            insert_delay $pins $count
            incr added $count
            set wanted [expr {$wanted + $delay}]
        }
    }
    puts [format "FLOW balancing round %d: core_clk %.3f to %.3f ns in %d branches, %d buffers added at %.3f ns each" \
        $round $earliest $latest [llength $branches] $added $unit_delay]
    if {!$added} {
        break
    }
        detailed_placement
    estimate_parasitics -placement
}
tee -file $reports/clock_trees.txt {report_clock_latency -include_internal_latency}
tee -append -file $reports/clock_trees.txt {report_clock_skew -setup}

# SETUP
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# HOLD
# The scan enable is freed for hold repair, so that the scan paths get their
# delay too. Paths from the enable belong to shift and are not timed here.
set hold_margin 0.03
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
flow::report_cells "clock trees"
flow::save cts
