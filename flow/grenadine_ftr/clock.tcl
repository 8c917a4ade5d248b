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
    set net [odb::dbNet_create $block "clock_trunk_$name"]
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
foreach port {hclk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    set net [[$block findBTerm $port] getNet]
    lappend tree_nets [$net getName]
    foreach iterm [$net getITerms] {
        if {[regexp {^sg13g2_inv_} [[[$iterm getInst] getMaster] getName]]} {
            lappend tree_nets [[[[$iterm getInst] findITerm Y] getNet] getName]
        }
    }
}
foreach gate [flow::insts_of_master sg13g2_slgcp_1] {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
puts "FLOW tree nets: [llength $tree_nets]"

# Leaves take at most eight sinks, the fanout limit of the IHP cells.
clock_tree_synthesis -clk_nets [join $tree_nets] \
    -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -apply_ndr none
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# PROPAGATED CLOCKS
# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
flow::read_constraints func
estimate_parasitics -placement
tee -file $reports/clock_trees.txt {report_clock_latency -include_internal_latency}
tee -append -file $reports/clock_trees.txt {report_clock_skew -setup}

# SETUP
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# HOLD
# The scan enable is freed for hold repair, so that the scan paths get their
# delay too. Paths from the enable and setup from the scan inputs belong to
# shift and are not timed here.
set hold_margin 0.03
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_false_path -setup -from [get_ports scan_in*]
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
