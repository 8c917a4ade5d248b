# SETTINGS
# A group every 170 um across and 150 um up, staggered, gives about 1% of the
# cell area. The routing markers of r27 lay up to 100 um out of the mouths of
# the lane channels, so a mouth is kept clear that far.
set spare_prefix spare
set spare_pitch {170 150}
set spare_clearance 20
set spare_mouth_depth 100
set spare_mouth_margin 40
set spare_row_width 24

# MIX
# Kind, master and count in each group:
# - sg13g2_dfrbp_1 is the non-scan twin of the flow's scan flop, so the chains
#   stage leaves it alone, and has the reset that every flop here has.
# - sg13g2_mux2_1 makes a select or a bypass in one cell.
# - sg13g2_buf_4 can drive the wire from a group to the fix.
# - sg13g2_nand2_1 and sg13g2_nor2_1 with the inverters make any small function.
# - sg13g2_inv_2 serves the commonest fix, a polarity, on a few hundred um of wire.
set spare_mix {
    flop sg13g2_dfrbp_1 1
    mux sg13g2_mux2_1 1
    buf sg13g2_buf_4 1
    nand sg13g2_nand2_1 2
    nor sg13g2_nor2_1 2
    inv sg13g2_inv_2 2
}

# SITES
proc spare_box_um {block box} {
    set scale [$block getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $scale}}]
}

proc spare_grow {box margin} {
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

# Sites in um, row by row from the south-west corner. A site is kept where the
# group's box, grown by spare_clearance, misses the notch, the fences, every
# memory with its halo, the channels and their mouths. The list depends only on
# those, so every later database gives the same one.
proc spare_sites {block} {
    set clearance $::spare_clearance
    set memories {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend memories [spare_box_um $block [$inst getBBox]]
        }
    }
    set keep_outs [list [spare_grow $::notch_box $clearance]]
    foreach memory $memories {
        lappend keep_outs [spare_grow $memory [expr {$::macro_halo + $clearance}]]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend keep_outs [spare_grow [spare_box_um $block $box] $clearance]
        }
    }

    # Channels and both their mouths. The back-to-back gap between two lanes
    # lies within their halos and is no channel.
    foreach lower $memories {
        lassign $lower left - right bottom
        set top ""
        foreach upper $memories {
            lassign $upper upper_left upper_bottom upper_right
            set overlap [expr {min($right, $upper_right) - max($left, $upper_left)}]
            if {$upper_bottom > $bottom && $overlap > 0.9 * min($right - $left, $upper_right - $upper_left)
                    && ($top eq "" || $upper_bottom < $top)} {
                set top $upper_bottom
            }
        }
        if {$top eq "" || $top - $bottom <= 2 * $::macro_halo} {
            continue
        }
        set low [expr {$bottom - $::spare_mouth_margin}]
        set high [expr {$top + $::spare_mouth_margin}]
        lappend keep_outs [spare_grow [list $left $bottom $right $top] $clearance]
        lappend keep_outs [list [expr {$left - $::spare_mouth_depth}] $low $left $high]
        lappend keep_outs [list $right $low [expr {$right + $::spare_mouth_depth}] $high]
    }

    lassign $::die_box die_x1 die_y1 die_x2 die_y2
    lassign $::spare_pitch pitch_x pitch_y
    set width $::spare_row_width
    set height [expr {2 * 3.78}]
    set sites {}
    for {set row 0} {($row + 0.5) * $pitch_y < $die_y2} {incr row} {
        set y [expr {$die_y1 + ($row + 0.5) * $pitch_y}]
        set shift [expr {$row % 2 ? 0.75 : 0.25}]
        for {set column 0} {($column + $shift) * $pitch_x < $die_x2} {incr column} {
            set x [expr {$die_x1 + ($column + $shift) * $pitch_x}]
            set box [spare_grow [list $x $y [expr {$x + $width}] [expr {$y + $height}]] $clearance]
            lassign $box x1 y1 x2 y2
            if {$x1 < $die_x1 || $y1 < $die_y1 || $x2 > $die_x2 || $y2 > $die_y2} {
                continue
            }
            set clear 1
            foreach keep_out $keep_outs {
                lassign $keep_out kx1 ky1 kx2 ky2
                if {$x1 < $kx2 && $kx1 < $x2 && $y1 < $ky2 && $ky1 < $y2} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend sites [list $x $y]
            }
        }
    }
    return $sites
}

set block [ord::get_db_block]
set spare_sites [spare_sites $block]

# scripts/spare_cells.tcl reads the plan alone.
if {[info exists spare_plan_only] && $spare_plan_only} {
    return
}

# GROUPS
# Every input is tied low, the flop's reset too, so that each spare holds a
# known state in simulation. Gates and their ties are dont_touch in the
# database, which repair and buffer removal respect. The flop is not, since
# the tree builder stops on a dont_touch flop (ODB-0370), and its tie net is
# its own, so that nothing dont_touch hangs on it. A tie takes at most
# tie_group loads, the flow's limit for constants.
# Cells go down PLACED at their site, in two rows of spare_row_width um, for
# detailed placement to legalise. FIRM cells would stay off the rows.
set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set tie_pin [lindex $tie_low 1]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set spare_area 0.0
set spare_cells 0
set kept_cells {}
set kept_nets {}
set group 0
foreach location $spare_sites {
    lassign $location x y
    set cells {}
    set gate_inputs {}
    set flop_inputs {}
    foreach {kind master_name count} $spare_mix {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare master $master_name is not in the library"
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master "${spare_prefix}_${group}_${kind}_$index"]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    if {$kind eq "flop"} {
                        lappend flop_inputs $iterm
                    } else {
                        lappend gate_inputs $iterm
                    }
                }
            }
        }
    }

    set tie_index 0
    foreach inputs [list $flop_inputs $gate_inputs] keep [list 0 1] {
        for {set first 0} {$first < [llength $inputs]} {incr first $tie_group} {
            set name "${spare_prefix}_${group}_tie_$tie_index"
            set tie [odb::dbInst_create $block $tie_master $name]
            set net [odb::dbNet_create $block "${name}_net"]
            [$tie findITerm $tie_pin] connect $net
            foreach iterm [lrange $inputs $first [expr {$first + $tie_group - 1}]] {
                $iterm connect $net
            }
            if {$keep} {
                lappend kept_nets $net
            }
            lappend cells $tie
            incr tie_index
        }
    }

    set left [expr {round($x * [$block getDbUnitsPerMicron] / $site_width) * $site_width}]
    set cursor $left
    set bottom [expr {round($y * [$block getDbUnitsPerMicron] / $row_height) * $row_height}]
    set limit [expr {$left + round($spare_row_width * [$block getDbUnitsPerMicron])}]
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$cursor > $left && $cursor + $width > $limit} {
            set cursor $left
            incr bottom $row_height
        }
        $inst setLocation $cursor $bottom
        $inst setPlacementStatus PLACED
        incr cursor $width
        if {![string match *_flop_* [$inst getName]]} {
            lappend kept_cells $inst
        }
        set spare_area [expr {$spare_area + [flow::um $width] * [flow::um [[$inst getMaster] getHeight]]}]
        incr spare_cells
    }
    incr group
}

# DONT TOUCH
# A dont_touch instance refuses new connections (ODB-0369) and global_connect
# skips it (ODB-0383), so the supplies are joined first.
global_connect
foreach inst $kept_cells {
    $inst setDoNotTouch 1
}
foreach net $kept_nets {
    $net setDoNotTouch 1
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match ${spare_prefix}_* [$inst getName]]} {
        set cell_area [expr {$cell_area + [flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
    }
}
puts [format "FLOW spare cells: %d groups, %d cells, %.0f um2, %.2f%% of the %.0f um2 of standard cells" \
    $group $spare_cells $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
