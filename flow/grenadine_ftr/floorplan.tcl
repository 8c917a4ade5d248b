source $::env(FLOW_LIB)/flow.tcl

flow::read_kit
read_verilog $::env(FLOW_NETLIST)
link_design $top
set_dont_use $dont_use_cells
set block [ord::get_db_block]
flow::report_cells synthesis

# ABC BUFFERS
# The area script leaves a buffer on most nets, which repair would size anyway.
remove_buffers
flow::report_cells "after buffer removal"

# OUTLINE AND ROWS
initialize_floorplan -die_area $die_box -core_area $die_box -site $site
foreach layer $routing_layers {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# NOTCH
# The search block owns the notch, so it gets no cells, wires or grid.
lassign [flow::dbu_box $notch_box] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach name $all_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $x1 $y1 $x2 $y2
}

# MACROS
foreach inst [flow::insts_of_master $capture_master] {
    if {![regexp -- $capture_pattern [flow::plain_name $inst] -> lane symbol]} {
        error "capture memory [$inst getName] has no lane and symbol in its name"
    }
    lassign $capture_place($lane,$symbol) x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    puts "FLOW macro lane $lane symbol $symbol: [$inst getName] at ($x, $y) $orientation"
}
foreach inst [flow::insts_of_master $comb_master] {
    if {![regexp -- $comb_pattern [flow::plain_name $inst] -> index]} {
        error "comb memory [$inst getName] has no index in its name"
    }
    lassign $comb_place($index) x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    puts "FLOW macro comb $index: [$inst getName] at ($x, $y) $orientation"
}
foreach inst [flow::insts_of_master $macro_masters] {
    $inst setPlacementStatus FIRM
}

# ROWS
# Rows that reach into the notch are shortened to end at its west edge.
lassign [flow::dbu_box $notch_box] notch_x1 notch_y1
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $notch_y1 || [$box xMax] <= $notch_x1} {
        continue
    }
    set name [$row getName]
    set site_master [$row getSite]
    lassign [$row getOrigin] origin_x origin_y
    set orientation [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {($notch_x1 - $origin_x) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site_master $origin_x $origin_y $orientation HORIZONTAL $sites $spacing
    }
}

# Rows also stop at each macro's halo.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
puts "FLOW rows after cutting: [llength [$block getRows]]"

# The strips between the columns and the die edge get no rows. Cells there can
# only be reached through the lane channels, and the strips are left as
# upright routing beside the columns, which block Metal2 to Metal4.
set strip_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[flow::um [expr {[$box xMax] - [$box xMin]}]] < $strip_width} {
        odb::dbRow_destroy $row
        incr strip_rows
    }
}
puts "FLOW rows removed beside the columns: $strip_rows"

# CHANNELS
# Each lane's two capture memories face each other across a channel, so all
# their pins leave through its mouth at the core side of the column. On r16 the
# placer filled the lane 0 channel 43% to 89% with twiddle ROM and lane 1
# derotator cells as well as the memories' own, global routing ran 19 tracks
# over at the mouth, and an ECO round left 1,279 of its 1,863 detailed-route
# violations within 100 um of it after three passes. Each channel keeps
# channel_keep um of rows along each memory's pin edge for the memories' own
# registers, and the rows between are taken out within the column, so that
# other logic stays in the core and the channel is left to routing.
set channel_keep 19.0
set channel_rows 0
foreach inst [flow::insts_of_master $capture_master] {
    regexp -- $capture_pattern [flow::plain_name $inst] -> lane symbol
    dict set capture_box $lane $symbol [$inst getBBox]
}
foreach lane [lsort [dict keys $capture_box]] {
    set lower [dict get $capture_box $lane 0]
    set upper [dict get $capture_box $lane 1]
    set y1 [expr {[$lower yMax] + [flow::dbu [expr {$macro_halo + $channel_keep}]]}]
    set y2 [expr {[$upper yMin] - [flow::dbu [expr {$macro_halo + $channel_keep}]]}]
    set x1 [expr {min([$lower xMin], [$upper xMin]) - [flow::dbu $macro_halo]}]
    set x2 [expr {max([$lower xMax], [$upper xMax]) + [flow::dbu $macro_halo]}]
    if {$y1 >= $y2} {
        error "lane $lane channel is too narrow to keep $channel_keep um of rows on each side"
    }
    set removed 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y1 || [$box yMax] > $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
            continue
        }
        set name [$row getName]
        set site_master [$row getSite]
        lassign [$row getOrigin] origin_x origin_y
        set orientation [$row getOrient]
        set spacing [$row getSpacing]
        set row_x2 [$box xMax]
        odb::dbRow_destroy $row
        incr removed
        # The parts of the row outside the column stay, if wider than a strip.
        set sites [expr {($x1 - $origin_x) / $spacing}]
        if {$sites * $spacing >= [flow::dbu $strip_width]} {
            odb::dbRow_create $block ${name}_west $site_master $origin_x $origin_y $orientation HORIZONTAL $sites $spacing
        }
        set east_x [expr {$origin_x + (($x2 - $origin_x + $spacing - 1) / $spacing) * $spacing}]
        set sites [expr {($row_x2 - $east_x) / $spacing}]
        if {$sites * $spacing >= [flow::dbu $strip_width]} {
            odb::dbRow_create $block ${name}_east $site_master $east_x $origin_y $orientation HORIZONTAL $sites $spacing
        }
    }
    if {!$removed} {
        error "lane $lane channel has no rows to take out"
    }
    incr channel_rows $removed
    puts [format "FLOW channel lane %s: rows from %.2f to %.2f um taken out between x %.2f and %.2f um (%d rows)" \
        $lane [flow::um $y1] [flow::um $y2] [flow::um $x1] [flow::um $x2] $removed]
}
if {[dict size $capture_box] != 4} {
    error "[dict size $capture_box] lane channels found, not 4"
}

# PINS
proc place_group {name ports edge span} {
    set layer $::pin_layer($edge)
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [flow::um [$tech_layer getWidth]]
    set length 1.0
    lassign $span first last
    set count [llength $ports]
    set step [expr {$count > 1 ? ($last - $first) / ($count - 1.0) : 0.0}]
    lassign $::notch_box notch_x notch_y
    set index 0
    foreach port $ports {
        set along [expr {$first + $index * $step}]
        # A pin on the south edges must clear the via stacks that join the
        # rails to each TopMetal1 strap, one every half pitch, and stays a
        # track clear of the pin before it.
        if {$edge in {south notch_south}} {
            set half_pitch [expr {$::pdn_tm1_pitch / 2.0}]
            set clearance [expr {$::pdn_tm1_width / 2.0 + 1.5}]
            set wanted $along
            while {abs(fmod($along - $::pdn_tm1_offset + $half_pitch / 2.0, $half_pitch) - $half_pitch / 2.0) < $clearance
                    || ($index > 0 && $along < $previous + 0.96)} {
                set along [expr {$along + 0.48}]
            }
            if {$along > $last} {
                set along $wanted
                while {abs(fmod($along - $::pdn_tm1_offset + $half_pitch / 2.0, $half_pitch) - $half_pitch / 2.0) < $clearance} {
                    set along [expr {$along - 0.48}]
                }
            }
            set previous $along
        }
        # Pins sit on the routing grid of their layer, 0.48 um across and 0.42 um up.
        switch $edge {
            south {
                set location [list [expr {round($along / 0.48) * 0.48}] [expr {$length / 2}]]
                set size [list $width $length]
            }
            notch_south {
                set location [list [expr {round($along / 0.48) * 0.48}] [expr {$notch_y - $length / 2}]]
                set size [list $width $length]
            }
            west {
                set location [list [expr {$length / 2}] [expr {round($along / 0.42) * 0.42}]]
                set size [list $length $width]
            }
            notch_west {
                set location [list [expr {$notch_x - $length / 2}] [expr {round($along / 0.42) * 0.42}]]
                set size [list $length $width]
            }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -placed_status
        incr index
    }
    puts "FLOW pins $name: $count on the $edge edge, $layer, from $first to $last um"
}

set placed_ports {}
foreach {name group} $pin_groups {
    lassign $group patterns edge span
    set ports [flow::ports_matching $name $patterns]
    place_group $name $ports $edge $span
    lappend placed_ports {*}$ports
}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed_ports} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports in no pin group: $unplaced"
}

# LANE FENCES
# Each lane receiver is fenced at its own pins so its tree stays short. A fence
# is sized for its cells with their scan flops and may widen up to halfway to
# the next pin group on the south edge, and grows upwards beyond that.
set south_spans {}
foreach {name group} $pin_groups {
    if {[lindex $group 1] eq "south"} {
        lappend south_spans [lindex $group 2]
    }
}
set south_spans [lsort -real -index 0 $south_spans]
lassign $die_box die_x1 - die_x2

foreach lane {0 1 2 3} {
    set insts [flow::insts_matching "lane $lane receiver" [format $lane_pattern $lane $lane]]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set name [$master getName]
        if {[dict exists $scan_twin $name]} {
            set master [[ord::get_db] findMaster [dict get $scan_twin $name]]
        }
        set area [expr {$area + [flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
    }

    set span [lindex [dict get $pin_groups lane$lane] 2]
    lassign $span first last
    set index [lsearch -exact $south_spans $span]
    set left $die_x1
    set right $die_x2
    if {$index > 0} {
        set left [expr {([lindex $south_spans $index-1 1] + $first) / 2.0 + $fence_gap / 2.0}]
    }
    if {$index < [llength $south_spans] - 1} {
        set right [expr {($last + [lindex $south_spans $index+1 0]) / 2.0 - $fence_gap / 2.0}]
    }
    set width [expr {max($last - $first + 40.0, $area / ($fence_density * $fence_height))}]
    set centre [expr {($first + $last) / 2.0}]
    set x1 [expr {ceil(max($left, $centre - $width / 2) / 0.48) * 0.48}]
    set x2 [expr {floor(min($right, $centre + $width / 2) / 0.48) * 0.48}]
    set height [expr {max($fence_height, $area / ($fence_density * ($x2 - $x1)))}]
    set y2 [expr {ceil($height / 3.78) * 3.78}]

    set region [odb::dbRegion_create $block lane${lane}_fence]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[flow::dbu_box [list $x1 0 $x2 $y2]]
    set group [odb::dbGroup_create $region lane${lane}_receiver]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "FLOW fence lane %d: %d cells, %.0f um2 with scan, box (%.2f 0) (%.2f %.2f), %.0f%% full" \
        $lane [llength $insts] $area $x1 $x2 $y2 [expr {100.0 * $area / (($x2 - $x1) * $y2)}]]
}

flow::report_cells floorplan
flow::save floorplan
