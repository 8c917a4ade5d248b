source $::env(FLOW_SETUP)

set input $::env(FLOORPLAN_INPUT)
set stage $::env(FLOORPLAN_STAGE)

# LAYOUT
if {[file extension $input] eq ".def"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef $sram_dir/lef/$master.lef
    }
    read_def $input
} else {
    read_db $input
}
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]

set results {}
proc verdict {state item text} {
    lappend ::results $state
    puts [format "%-5s %-12s %s" $state $item $text]
}

proc um {value} {
    return [expr {double($value) / $::scale}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc inside {inner outer} {
    lassign $inner x1 y1 x2 y2
    lassign $outer ox1 oy1 ox2 oy2
    set slack 0.001
    return [expr {$x1 >= $ox1 - $slack && $y1 >= $oy1 - $slack && $x2 <= $ox2 + $slack && $y2 <= $oy2 + $slack}]
}

proc overlaps {first second} {
    lassign $first x1 y1 x2 y2
    lassign $second ox1 oy1 ox2 oy2
    return [expr {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2}]
}

proc grow {box margin} {
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

proc area {box} {
    lassign $box x1 y1 x2 y2
    return [expr {max(0.0, $x2 - $x1) * max(0.0, $y2 - $y1)}]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# MACROS FOUND BY MASTER
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set die [box_um [$block getDieArea]]
set l_area [expr {[area $die] - [area $notch_box]}]

# UTILIZATION
# Cells, taps and macros over the L, and the same over the whole box as
# signoff prints it. Spare cells come on top of the planned utilization, so
# the L's figure leaves them out and the box's counts them.
set used 0.0
set spare_used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {^spare_\d+_[a-z]+_\d+$} [$inst getName]]} {
        set spare_used [expr {$spare_used + $size}]
    } else {
        set used [expr {$used + $size}]
    }
}
set over_l [expr {100.0 * $used / $l_area}]
set over_box [expr {100.0 * ($used + $spare_used) / [area $die]}]
set figures [format "%.1f%% of the L (%.3f mm2) without %.0f um2 of spare cells, %.1f%% of the box" \
    $over_l [expr {$l_area / 1e6}] $spare_used $over_box]
if {$stage eq "start"} {
    if {abs($over_l - $utilization_target) <= $utilization_tolerance} {
        verdict PASS utilization "$figures, target $utilization_target% +- $utilization_tolerance"
    } else {
        verdict FAIL utilization "$figures, target $utilization_target% +- $utilization_tolerance"
    }
} else {
    verdict INFO utilization "$figures after placement repair (the target holds at the start)"
}

# MACRO PLACEMENT
# Each macro sits at its planned origin and orientation, on the manufacturing
# grid, inside the L and clear of the other macros.
set expected [expr {[array size capture_place] + [array size comb_place]}]
if {[llength $macros] != $expected} {
    verdict FAIL macros "found [llength $macros] macros, the plan has $expected"
}
foreach inst $macros {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[regexp -- $capture_pattern $name -> lane symbol] && $master eq $capture_master} {
        set plan $capture_place($lane,$symbol)
    } elseif {[regexp -- $comb_pattern $name -> index] && $master eq $comb_master} {
        set plan $comb_place($index)
    } else {
        verdict FAIL macros "$name ($master) is not in the plan"
        continue
    }
    lassign $plan x y orientation
    set box [box_um [$inst getBBox]]
    set problems {}
    if {[$inst getOrient] ne $orientation} {
        lappend problems "orientation [$inst getOrient], planned $orientation"
    }
    if {abs([lindex $box 0] - $x) > 0.001 || abs([lindex $box 1] - $y) > 0.001} {
        lappend problems "origin ([lindex $box 0], [lindex $box 1]), planned ($x, $y)"
    }
    lassign [$inst getLocation] location_x location_y
    if {$location_x % $grid || $location_y % $grid} {
        lappend problems "off the manufacturing grid"
    }
    if {![inside $box $die] || [overlaps $box $notch_box]} {
        lappend problems "outside the L"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "status [$inst getPlacementStatus]"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $box [box_um [$other getBBox]]]} {
            lappend problems "overlaps [plain [$other getName]]"
        }
    }
    if {[llength $problems]} {
        verdict FAIL macros "$name: [join $problems {, }]"
    } else {
        verdict PASS macros "$name at ($x, $y) $orientation"
    }
}

# KEEP-OUTS
# Each macro box plus its halo lies inside one region and out of the notch,
# and no standard cell sits in a halo or in the notch.
set keep_outs {}
foreach inst $macros {
    set name [plain [$inst getName]]
    set halo [grow [box_um [$inst getBBox]] $macro_halo]
    lappend keep_outs $halo
    set home ""
    foreach {region region_box} $macro_regions {
        if {[inside $halo $region_box]} {
            set home $region
        }
    }
    if {$home eq "" || [overlaps $halo $notch_box]} {
        verdict FAIL keep-out "$name with its $macro_halo um halo ([join $halo { }]) is in no region or reaches the notch"
    } else {
        verdict PASS keep-out "$name with its $macro_halo um halo lies in $home"
    }
}
set in_notch {}
set in_halo {}
foreach inst $cells {
    if {![$inst isPlaced]} {
        continue
    }
    set box [box_um [$inst getBBox]]
    if {[overlaps $box $notch_box]} {
        lappend in_notch [plain [$inst getName]]
        continue
    }
    foreach halo $keep_outs {
        if {[overlaps $box $halo]} {
            lappend in_halo [plain [$inst getName]]
            break
        }
    }
}
set text "[llength $in_notch] cells in the notch, [llength $in_halo] in a halo, of [llength $cells]"
if {[llength $in_notch] || [llength $in_halo]} {
    append text ", such as [lrange [concat $in_notch $in_halo] 0 4]"
}
# Global placement is not legal yet and leaves port buffers across the notch
# edge, so standard cells are judged only after legalisation.
if {([llength $in_notch] || [llength $in_halo]) && $stage ne "start"} {
    verdict FAIL keep-out $text
} elseif {[llength $in_notch] || [llength $in_halo]} {
    verdict INFO keep-out "$text before legalisation"
} else {
    verdict PASS keep-out $text
}

# CHANNEL DENSITY
# The memories of a lane face each other across a channel, and so do the two
# comb memories. Their cell density is reported for the comb channel's budget.
proc channel {lower upper} {
    lassign [box_um [$lower getBBox]] x1 bottom x2 y1
    lassign [box_um [$upper getBBox]] - y2
    return [list $x1 $y1 $x2 $y2]
}
set by_role {}
foreach inst $macros {
    set name [plain [$inst getName]]
    if {[regexp -- $capture_pattern $name -> lane symbol]} {
        dict set by_role lane$lane $symbol $inst
    } elseif {[regexp -- $comb_pattern $name -> index]} {
        dict set by_role comb $index $inst
    }
}
set channels {}
foreach lane {0 1 2 3} {
    if {[dict exists $by_role lane$lane 0] && [dict exists $by_role lane$lane 1]} {
        lappend channels "lane $lane" [channel [dict get $by_role lane$lane 0] [dict get $by_role lane$lane 1]]
    }
}
if {[dict exists $by_role comb 0] && [dict exists $by_role comb 1]} {
    lappend channels comb [channel [dict get $by_role comb 1] [dict get $by_role comb 0]]
}
foreach {label box} $channels {
    set inner [list [lindex $box 0] [expr {[lindex $box 1] + $macro_halo}] [lindex $box 2] [expr {[lindex $box 3] - $macro_halo}]]
    set filled 0.0
    foreach inst $cells {
        if {[$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $inner]} {
            set master [$inst getMaster]
            set filled [expr {$filled + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    verdict INFO channel [format "%s channel (%s): %.0f um2 of cells in %.0f um2 between the halos, %.0f%%" \
        $label [join [lmap value $box {format %.2f $value}] { }] $filled [area $inner] [expr {100.0 * $filled / [area $inner]}]]
}

# PIN SIDES
# Every port belongs to a group and lies on that group's edge within its span.
lassign $notch_box notch_x1 notch_y1
lassign $die - - die_x2 die_y2
set grouped {}
foreach {group settings} $pin_groups {
    lassign $settings patterns edge span
    lassign $span first last
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set member 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set member 1
            }
        }
        if {!$member} {
            continue
        }
        incr count
        lappend grouped $name
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            lappend wrong "$name has no pin"
            continue
        }
        foreach pin $pins {
            lassign [box_um [$pin getBBox]] x1 y1 x2 y2
            set along [expr {$edge in {south notch_south} ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}]
            switch $edge {
                south { set on_edge [expr {abs($y1) < 0.001}] }
                west { set on_edge [expr {abs($x1) < 0.001}] }
                notch_south { set on_edge [expr {abs($y2 - $notch_y1) < 0.001 && $x1 >= $notch_x1}] }
                notch_west { set on_edge [expr {abs($x2 - $notch_x1) < 0.001 && $y1 >= $notch_y1}] }
            }
            if {!$on_edge || $along < $first - 1.0 || $along > $last + 1.0} {
                lappend wrong [format "%s at (%.2f %.2f)" $name $x1 $y1]
            }
        }
    }
    if {!$count} {
        verdict FAIL pins "group $group matches no port"
    } elseif {[llength $wrong]} {
        verdict FAIL pins "group $group: [llength $wrong] of $count off the $edge edge span $first..$last, such as [lrange $wrong 0 3]"
    } else {
        verdict PASS pins "group $group: $count ports on the $edge edge, $first..$last um"
    }
}
set loose {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
        lappend loose [$bterm getName]
    }
}
if {[llength $loose]} {
    verdict FAIL pins "ports in no group: $loose"
}

# SCAN CHAINS
# A chain runs from scan_in[k] through scan flops and lockup latches to
# scan_out[k]. The chains are stitched after detailed placement, so at the
# start stage an unstitched layout is expected and printed as such.
set scan_flops {}
set stitched 0
foreach inst $cells {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
        set scan_input [$inst findITerm SCD]
        if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
            incr stitched
        }
    }
}
if {![llength $scan_flops]} {
    verdict FAIL chains "no scan flop in the layout"
} elseif {!$stitched && $stage eq "start"} {
    verdict INFO chains "[llength $scan_flops] scan flops wait for stitching into $scan_chains chains"
} elseif {!$stitched} {
    verdict FAIL chains "[llength $scan_flops] scan flops, none has its scan input connected"
} else {
    # The next scan input or lockup on a net, else a buffer or delay cell that
    # leads to one, since the net may also feed functional logic.
    proc next_in_chain {net {depth 0}} {
        set repeaters {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([regexp {^sg13g2_sdf} $master] && $pin eq "SCD") || ($master eq "sg13g2_dllrq_1" && $pin eq "D")} {
                return $inst
            }
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend repeaters $inst
            }
        }
        if {$depth < 8} {
            foreach inst $repeaters {
                set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
                if {[$output getNet] ne "NULL" && [next_in_chain [$output getNet] [expr {$depth + 1}]] ne ""} {
                    return $inst
                }
            }
        }
        return ""
    }
    set lengths {}
    set visited 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set port [$block findBTerm [format {scan_in[%d]} $chain]]
        set length 0
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        while {$net ne "NULL"} {
            set inst [next_in_chain $net]
            if {$inst eq ""} {
                break
            }
            if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
                incr length
            }
            set output [$inst findITerm Q]
            if {$output eq "NULL"} {
                set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
            }
            set net [$output getNet]
            if {[incr visited] > 10 * [llength $scan_flops]} {
                break
            }
        }
        lappend lengths $length
    }
    set total [tcl::mathop::+ {*}$lengths]
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$total == [llength $scan_flops] && $spread <= 1} {
        verdict PASS chains "$scan_chains chains of [join $lengths {, }] flops"
    } else {
        verdict FAIL chains "chains of [join $lengths {, }] flops hold $total of [llength $scan_flops], spread $spread"
    }
}

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5, the grid on Metal1, Metal5 and TopMetal1
# with the macro pins' Metal4, and nothing is drawn on TopMetal2.
set problems {}
if {$routing_layers ne {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    lappend problems "the flow's signal layers are $routing_layers"
}
set signal_layers {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                dict set supply_layers $layer 1
            } else {
                dict set signal_layers $layer 1
            }
        }
    }
}
set decoder [odb::dbWireDecoder]
set path_opcodes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    dict set supply_layers [[$box getTechLayer] getName] 1
                }
            }
        }
    } elseif {[$net getWire] ne "NULL"} {
        # A routed wire is read with the wire decoder (dbWire has no shape list):
        # every path, junction, short and virtual wire names its layer.
        $decoder begin [$net getWire]
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in $path_opcodes} {
                dict set signal_layers [[$decoder getLayer] getName] 1
            }
        }
    }
}
foreach layer [dict keys $signal_layers] {
    if {$layer ni $routing_layers} {
        lappend problems "signal shapes on $layer"
    }
}
foreach layer [dict keys $supply_layers] {
    if {$layer ni {Metal1 Metal4 Metal5 TopMetal1}} {
        lappend problems "supply shapes on $layer"
    }
}
if {[llength $problems]} {
    verdict FAIL layers [join $problems {, }]
} else {
    verdict PASS layers "signals on [join [lsort [dict keys $signal_layers]] {, }], supply on [join [lsort [dict keys $supply_layers]] {, }]"
}

# SUMMARY
set failed [llength [lsearch -all $results FAIL]]
set passed [llength [lsearch -all $results PASS]]
puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
    puts "check_floorplan: FAIL"
    exit 1
}
puts "check_floorplan: done"
