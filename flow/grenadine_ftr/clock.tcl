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
set planned {}
foreach {name parent x y} $trunk {
    set buffer [odb::dbInst_create $block $trunk_master "clock_trunk_$name"]
    [$buffer findITerm A] connect [dict get $nets $parent]
    set net [odb::dbNet_create $block "clock_trunk_${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setLocation [flow::dbu $x] [flow::dbu $y]
    $buffer setPlacementStatus PLACED
    dict set nets $name $net
    lappend planned $buffer $x $y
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

# CHANNELS
# A channel is the gap between two memories stacked in one column. The builder
# draws its branches straight over a memory and the router detours round it.
# On r21 five nets of the comb update tree, and the net into its clock gate,
# crossed the lower comb memory, and the 227 sinks behind them came out of
# routing 0.25 to 0.54 ns later than the placed tree showed.
# The sinks of each tree that lie in a channel are moved to a buffer at the
# channel's end towards the spine, which gets a tree of its own.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A pin's place is the centre of its shapes, so a memory's clock pin is found
# on the memory's pin edge and not at its origin.
proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [flow::um $x] [flow::um $y]]
}

set memory_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend memory_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {flow::um $value}]
    }
}
set channels {}
foreach lower $memory_boxes {
    lassign $lower left - right bottom
    set top {}
    foreach upper $memory_boxes {
        lassign $upper upper_left upper_bottom upper_right
        set overlap [expr {min($right, $upper_right) - max($left, $upper_left)}]
        if {$upper_bottom > $bottom && $overlap > 0.9 * min($right - $left, $upper_right - $upper_left)
                && ($top eq "" || $upper_bottom < $top)} {
            set top $upper_bottom
        }
    }
    if {$top eq "" || $top - $bottom <= 2 * $macro_halo} {
        continue
    }
    if {abs($right - $spine_x) < abs($left - $spine_x)} {
        set mouth_x [expr {$right + $macro_halo}]
    } else {
        set mouth_x [expr {$left - $macro_halo}]
    }
    lappend channels [list $left $bottom $right $top $mouth_x [expr {($bottom + $top) / 2.0}]]
    puts [format "FLOW channel x %.1f to %.1f, y %.1f to %.1f, mouth at x %.1f" $left $right $bottom $top $mouth_x]
}

# Memory clock pins sit on the memory's edge, just outside the channel box.
set channel_master [[ord::get_db] findMaster sg13g2_buf_8]
set channel_feeds {}
set channel_count 0
foreach name $tree_nets {
    set net [$block findNet $name]
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [iterm_xy $driver] driver_x driver_y
    foreach channel $channels {
        lassign $channel left bottom right top mouth_x mouth_y
        if {$driver_x >= $left && $driver_x <= $right && $driver_y >= $bottom && $driver_y <= $top} {
            continue
        }
        set inside {}
        foreach iterm [$net getITerms] {
            lassign [iterm_xy $iterm] x y
            if {![$iterm isOutputSignal] && $x >= $left && $x <= $right
                    && $y >= $bottom - $macro_halo && $y <= $top + $macro_halo} {
                lappend inside $iterm
            }
        }
        if {![llength $inside]} {
            continue
        }
        set buffer [odb::dbInst_create $block $channel_master "clock_channel_[incr channel_count]"]
        set channel_net [odb::dbNet_create $block "clock_channel_${channel_count}_net"]
        $channel_net setSigType CLOCK
        [$buffer findITerm X] connect $channel_net
        $buffer setLocation [flow::dbu $mouth_x] [flow::dbu $mouth_y]
        $buffer setPlacementStatus PLACED
        foreach iterm $inside {
            $iterm disconnect
            $iterm connect $channel_net
        }
        lappend tree_nets [$channel_net getName]
        lappend channel_feeds $buffer $net $mouth_x $mouth_y
        lappend planned $buffer $mouth_x $mouth_y
        puts "FLOW channel buffer [$buffer getName] takes [llength $inside] sinks of $name"
    }
}

# A net whose sinks all moved to a channel gets no tree of its own.
set built_nets {}
foreach name $tree_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend built_nets $name
            break
        }
    }
}
puts "FLOW tree nets with channels: [llength $built_nets]"

# Leaves take at most eight sinks, the fanout limit of the IHP cells. At 100 um
# between buffers the widest gated tree was twelve levels deep and reached
# 3.07 ns; a buffer drives 250 um of Metal4 with little delay.
clock_tree_synthesis -clk_nets [join $built_nets] \
    -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 250 -apply_ndr none

# PLANNED BUFFERS
# The builder moves the driver of each listed net to the centre of its sinks.
# On r21 that put the top tap on the lower comb memory, legalised into the comb
# channel at the end of 1,088 um of trunk, and it pulls a channel buffer into
# its channel, away from its feed. Trunk and channel buffers go back to their
# planned places.
foreach {buffer x y} $planned {
    $buffer setLocation [flow::dbu $x] [flow::dbu $y]
}

# The builder can also drop a tree buffer into a channel whose loads lie
# beyond the memories. On r24 the lane 2 derotator root sat 15 um inside the
# east column, and its link to the leaves below crossed a capture memory. Such
# a buffer moves to the channel's mouth.
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set x [flow::um $x]
    set y [flow::um $y]
    foreach channel $channels {
        lassign $channel left bottom right top mouth_x
        if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
            continue
        }
        set outside 0
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            lassign [iterm_xy $iterm] load_x load_y
            if {$load_x >= $left && $load_x <= $right
                    && ($load_y < $bottom - $macro_halo || $load_y > $top + $macro_halo)} {
                set outside 1
            }
        }
        if {$outside} {
            $inst setLocation [flow::dbu $mouth_x] [flow::dbu $y]
            puts [format "FLOW tree buffer %s moved from (%.1f, %.1f) to the channel mouth" [$inst getName] $x $y]
        }
        break
    }
}

# CHANNEL FEEDS
# Each channel buffer joins its parent's tree at the level where the channel's
# sinks end as many buffers deep as the parent's own, through the buffer of
# that level nearest to the channel's end. Levels count buffers below a net,
# and stop at other channel buffers.
proc tree_levels {net} {
    set levels [list [list $net]]
    set deepest 0
    while {1} {
        set next {}
        foreach current [lindex $levels end] {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[string match clock_channel_* [$inst getName]]} {
                    continue
                }
                if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                    set deepest [expr {[llength $levels] - 1}]
                    continue
                }
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend next $output
                }
            }
        }
        if {![llength $next]} {
            break
        }
        lappend levels $next
    }
    return [list $deepest $levels]
}

foreach {buffer parent mouth_x mouth_y} $channel_feeds {
    lassign [tree_levels $parent] parent_depth parent_levels
    set channel_depth [lindex [tree_levels [[$buffer findITerm X] getNet]] 0]
    set level [expr {max(0, min($parent_depth - $channel_depth - 1, [llength $parent_levels] - 1))}]
    set feed {}
    foreach net [lindex $parent_levels $level] {
        lassign [iterm_xy [clock_driver $net]] x y
        set distance [expr {abs($x - $mouth_x) + abs($y - $mouth_y)}]
        if {$feed eq "" || $distance < $feed_distance} {
            set feed $net
            set feed_distance $distance
        }
    }
    [$buffer findITerm A] connect $feed
    puts [format "FLOW channel buffer %s fed by %s, level %d of %d, %.0f um away" \
        [$buffer getName] [$feed getName] $level $parent_depth $feed_distance]
}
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

# FAR SINKS AND FANOUT
# On r10 the builder left a lane 1 derotator register on a net of leaf buffers
# 350 um from its driver (818 ps of clock slew), and the pin-clock roots drove
# 16 loads against the cells' fanout limit of 8. A sink further than
# far_sink_distance from its driver gets a buffer of its own group, and a
# clock buffer with more than eight loads is split into copies, each driving a
# compact share of them. Both run until nothing is left to do.
set far_sink_distance 150
set far_group_size 60
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
set far_master [[ord::get_db] findMaster sg13g2_buf_4]
set cleanup_count 0

proc is_tree_cell {inst} {
    return [regexp {^sg13g2_(buf|inv|slgcp)} [[$inst getMaster] getName]]
}

# Greedy groups: each pin joins the first group whose seed lies within size.
proc group_pins {iterms size} {
    set groups {}
    foreach iterm $iterms {
        lassign [iterm_xy $iterm] x y
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] gx gy members
            if {abs($x - $gx) + abs($y - $gy) <= $size} {
                lset groups $index [list $gx $gy [concat $members [list $iterm]]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $x $y [list $iterm]]
        }
    }
    return $groups
}

proc hang_on_buffer {net master members label} {
    set block [ord::get_db_block]
    set name "clock_${label}_[incr ::cleanup_count]"
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    [$buffer findITerm X] connect $out
    set sx 0.0
    set sy 0.0
    foreach iterm $members {
        lassign [iterm_xy $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        $iterm disconnect
        $iterm connect $out
    }
    set count [llength $members]
    $buffer setLocation [flow::dbu [expr {$sx / $count}]] [flow::dbu [expr {$sy / $count}]]
    $buffer setPlacementStatus PLACED
    return $buffer
}

for {set round 1} {$round <= 4} {incr round} {
    set far_moves 0
    set splits 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [clock_driver $net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [iterm_xy $driver] dx dy
        set far {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lappend loads $iterm
            lassign [iterm_xy $iterm] x y
            if {![is_tree_cell [$iterm getInst]] && abs($x - $dx) + abs($y - $dy) > $far_sink_distance} {
                lappend far $iterm
            }
        }
        if {[llength $far] && [llength $loads] > 1} {
            foreach group [group_pins $far $far_group_size] {
                hang_on_buffer $net $far_master [lindex $group 2] far
                incr far_moves
            }
            continue
        }
        if {[llength $loads] > 8} {
            # Loads in order along x, then cut into shares of at most eight.
            set ordered [lsort -real -index 0 [lmap iterm $loads {list [lindex [iterm_xy $iterm] 0] $iterm}]]
            set ordered [lmap pair $ordered {lindex $pair 1}]
            set input_net [[[$driver getInst] findITerm A] getNet]
            set master [[$driver getInst] getMaster]
            set shares [expr {int(ceil([llength $ordered] / 8.0))}]
            set size [expr {int(ceil([llength $ordered] / double($shares)))}]
            for {set start $size} {$start < [llength $ordered]} {incr start $size} {
                hang_on_buffer $input_net $master [lrange $ordered $start [expr {$start + $size - 1}]] split
                incr splits
            }
        }
    }
    puts "FLOW clock clean-up round $round: $far_moves far groups, $splits splits"
    if {!$far_moves && !$splits} {
        break
    }
}
detailed_placement
estimate_parasitics -placement

# PROPAGATED CLOCKS
# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
flow::read_constraints func

# ROUTED ESTIMATE
# The tree is balanced on a global route of the block, because the placement
# estimate draws clock wires straight over the memories and at the resistance
# of Metal4. On r21 the placed tree read 0.75 ns of core_clk skew, the routed
# and extracted one 1.01 ns, and this estimate 1.02 ns. Layers and reserves
# are those of the global route stage.
proc route_estimate {} {
    global_route -allow_congestion -congestion_iterations 30
    estimate_parasitics -global_routing
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.0
route_estimate

# LATENCY BALANCING
# The builder balances each listed net on its own, so the gated branches and
# the leaves that hang straight from the trunk taps reach their registers up to
# 1.8 ns apart. Every branch that starts early gets a chain of buffers at its
# root: at the clock pin of its gate, or between a tap tree's leaf net and its
# registers. A buffer is first taken as 0.12 ns, and three more rounds take up
# what that estimate leaves.
set clock_window 0.45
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
                if {[dict exists $::read_captures [get_full_name $load]]} {
                    set ::branch_reads 1
                }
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
                set ::branch_reads 0
                set arrivals [branch_arrivals $gate_net]
                lappend branches [list $load $arrivals gate $::branch_reads]
            } elseif {$master in $::macro_masters} {
                lappend branches [list [list $load] [list [get_property $load arrival_max_rise]] memory 0]
            } elseif {[dict exists $::sink_pins [get_full_name $load]] || ![regexp {^sg13g2_(buf|inv)} $master]} {
                lappend registers $load
            } else {
                lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
            }
        }
        if {[llength $registers]} {
            set reads 0
            foreach pin $registers {
                if {[dict exists $::read_captures [get_full_name $pin]]} {
                    set reads 1
                }
            }
            lappend branches [list $registers [lmap pin $registers {get_property $pin arrival_max_rise}] register $reads]
        }
    }
    return $branches
}

set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set delay_count 0
# Each chain sits at its pins: a branch's pins are grouped within 60 um, and
# every group gets a chain of its own. On r10 one chain drove three capture
# memories 800 um apart (811 ps of slew at their clock pins).
proc insert_delay {pins count} {
    set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
    foreach group [group_pins $iterms $::far_group_size] {
        lassign $group x y members
        set net [[lindex $members 0] getNet]
        for {set index 0} {$index < $count} {incr index} {
            set name "clock_delay_[incr ::delay_count]"
            set buffer [odb::dbInst_create [ord::get_db_block] $::delay_master $name]
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
            $net setSigType CLOCK
            [$buffer findITerm X] connect $net
            $buffer setLocation [flow::dbu $x] [flow::dbu $y]
            $buffer setPlacementStatus PLACED
        }
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $net
        }
    }
}

# MEMORY CLOCKS
# A memory's read takes 6.4 to 6.8 ns from its clock at the slow corner, of the
# 8.51 ns period, while its address, data and enables arrive with over 2 ns to
# spare. Each memory clock pin is therefore delayed only as far as the slack of
# its own read paths allows, less read_margin, and at most to the middle of the
# register window. The branches that capture memory reads are balanced to the
# top of the window, which gives the reads that time back. read_margin covers
# the read slack lost between the tree estimate and the routed block, 0.11 ns
# on r24's worst capture memory.
set read_margin 0.15
set capture_window 0.15
set ::read_captures {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property [get_lib_cells -of_objects $inst] name] ni $macro_masters} {
        continue
    }
    set read_paths [find_timing_paths -through [get_pins [get_full_name $inst]/*_DOUT*] -path_delay max \
        -group_path_count 5000 -endpoint_path_count 1]
    foreach endpoint [lmap path $read_paths {get_property $path endpoint}] {
        foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_clock==1"] {
            dict set ::read_captures [get_full_name $clock_pin] 1
        }
    }
}
puts "FLOW registers that capture memory reads: [dict size $::read_captures]"

proc read_slack {pin} {
    set name [get_full_name $pin]
    set port [string index [lindex [split $name /] end] 0]
    set outputs [get_pins -quiet [file dirname $name]/${port}_DOUT*]
    if {![llength $outputs]} {
        return 1e9
    }
    set paths [find_timing_paths -through $outputs -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

proc report_sinks {label} {
    set registers {}
    set memories {}
    foreach branch [clock_branches core_clk] {
        if {[lindex $branch 2] eq "memory"} {
            lappend memories {*}[lindex $branch 1]
        } else {
            lappend registers {*}[lindex $branch 1]
        }
    }
    set all [concat $registers $memories]
    puts [format "FLOW %s: core_clk registers %.3f to %.3f ns, memories %.3f to %.3f ns, skew %.3f ns" $label \
        [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
        [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories] \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}

set unit_delay $clock_delay_estimate
for {set round 1} {$round <= 4} {incr round} {
    set branches [clock_branches core_clk]
    set register_arrivals [concat {*}[lmap branch $branches {
        if {[lindex $branch 2] eq "memory"} continue
        lindex $branch 1
    }]]
    set latest [tcl::mathfunc::max {*}$register_arrivals]
    set earliest [tcl::mathfunc::min {*}$register_arrivals]
    set top_branch ""
    foreach branch $branches {
        if {[lindex $branch 2] ne "memory" && [tcl::mathfunc::max {*}[lindex $branch 1]] == $latest} {
            set top_branch [get_full_name [lindex $branch 0 0]]
        }
    }
    set added 0
    foreach branch $branches {
        lassign $branch pins arrivals kind reads
        set early [tcl::mathfunc::min {*}$arrivals]
        set late [tcl::mathfunc::max {*}$arrivals]
        if {$kind eq "memory"} {
            set slack [read_slack [lindex $pins 0]]
            set delay [expr {min($slack - $read_margin, $latest - $clock_window / 2.0 - $late)}]
            set count [expr {max(0, int(floor($delay / $unit_delay)))}]
            puts [format "FLOW memory %s at %.3f ns, read slack %.3f ns, %d buffers" \
                [get_full_name [lindex $pins 0]] $early $slack $count]
        } else {
            # The count is rounded, but never takes a branch past the latest
            # register, or the top of the window would rise with each round.
            set floor [expr {$latest - ($reads ? $capture_window : $clock_window)}]
            set delay [expr {min($floor - $early, $latest - $late)}]
            set count [expr {min(int(round($delay / $unit_delay)), int(floor(($latest - $late) / $unit_delay)))}]
        }
        if {$count > 0} {
            insert_delay $pins $count
            incr added $count
        }
    }
    puts [format "FLOW balancing round %d: core_clk registers %.3f to %.3f ns in %d branches, %d buffers added at %.3f ns each, latest branch at %s" \
        $round $earliest $latest [llength $branches] $added $unit_delay $top_branch]
    if {!$added} {
        break
    }
    detailed_placement
    route_estimate
}
report_sinks "tree after balancing"
tee -file $reports/clock_trees.txt {report_clock_latency -include_internal_latency}
tee -append -file $reports/clock_trees.txt {report_clock_skew -setup}

# Repairs keep the placement estimate, as the hold stage does. The guides are
# dropped, because the global route stage routes the block again.
foreach net [$block getNets] {
    $net clearGuides
}
estimate_parasitics -placement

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
