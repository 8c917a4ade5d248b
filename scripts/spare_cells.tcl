source flow/grenadine_ftr/setup.tcl

set layout build/flow/final.odb
if {[info exists ::env(SPARE_LAYOUT)]} {
    set layout $::env(SPARE_LAYOUT)
}
set report build/flow/reports/spare_cells.txt
if {[info exists ::env(SPARE_REPORT)]} {
    set report $::env(SPARE_REPORT)
}

set lines {}
set failures 0
proc say {text} {
    lappend ::lines $text
    puts $text
}
proc verdict {state item text} {
    if {$state eq "FAIL"} {
        incr ::failures
    }
    say [format "%-5s %-11s %s" $state $item $text]
}
proc finish {} {
    set verdict [expr {$::failures ? "FAIL" : "PASS"}]
    say "SPARE CELLS $verdict $::layout: $::failures failed"
    file mkdir [file dirname $::report]
    set file [open $::report w]
    puts $file [join $::lines \n]
    close $file
    exit [expr {$::failures ? 1 : 0}]
}

# A missing layout or a crash below is a failure, never a pass.
if {[catch {
    if {![file exists $layout]} {
        error "no layout at $layout"
    }
    read_db $layout
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$layout holds no block"
    }
    set scale [$block getDbUnitsPerMicron]

    # PLAN
    # The groups and their mix come from the flow's own script.
    set spare_plan_only 1
    source flow/lib/spares.tcl
    set groups [llength $spare_sites]
    if {!$groups} {
        error "the plan has no spare site"
    }
    set tie_name [lindex $tie_low 0]
    set expected {}
    set flop_inputs 0
    set gate_inputs 0
    foreach {kind master_name count} $spare_mix {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare master $master_name is not in the library"
        }
        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                incr inputs
            }
        }
        if {$kind eq "flop"} {
            incr flop_inputs [expr {$count * $inputs}]
        } else {
            incr gate_inputs [expr {$count * $inputs}]
        }
        dict incr expected $master_name [expr {$count * $groups}]
    }
    set ties [expr {($flop_inputs + $tie_group - 1) / $tie_group + ($gate_inputs + $tie_group - 1) / $tie_group}]
    dict incr expected $tie_name [expr {$ties * $groups}]
    set flop_master [lindex $spare_mix [expr {[lsearch -exact $spare_mix flop] + 1}]]

    # SPARES
    set found {}
    set centres {}
    set rows {}
    set untied {}
    set loose {}
    set touched {}
    set used 0
    set inputs_checked 0
    set gates_checked 0
    set unplaced {}
    set farthest 0.0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp "^${spare_prefix}_(\\d+)_(\[a-z\]+)_(\\d+)\$" $name -> group kind]} {
            continue
        }
        set master [[$inst getMaster] getName]
        dict incr found $master
        lassign [$inst getLocation] x y
        set x [expr {double($x) / $scale}]
        set y [expr {double($y) / $scale}]
        dict lappend centres $group [list $x $y]
        lappend rows [list $group $name $master $x $y [$inst getPlacementStatus] [$inst isDoNotTouch]]
        if {![$inst isPlaced]} {
            lappend unplaced $name
        }
        if {$group < $groups} {
            lassign [lindex $spare_sites $group] site_x site_y
            set farthest [expr {max($farthest, abs($x - $site_x) + abs($y - $site_y))}]
        }

        # Inputs tied, gates and ties kept, the flop free for the tree builder
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                incr inputs_checked
                set tied 0
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in [list $tie_name [lindex $tie_high 0]]} {
                            set tied 1
                        }
                    }
                }
                if {!$tied} {
                    lappend untied "$name/[[$iterm getMTerm] getName]"
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL" && $kind ne "tie"} {
                incr used
            }
        }
        if {$kind eq "flop" && [$inst isDoNotTouch]} {
            lappend touched "$name is dont_touch"
        } elseif {$kind ne "flop"} {
            incr gates_checked
            if {![$inst isDoNotTouch]} {
                lappend loose $name
            }
        }
    }

    # LISTING
    say "Spare cells in $layout"
    say [format "%-22s %-16s %10s %10s %-7s %s" spare master x_um y_um status dont_touch]
    foreach row [lsort -integer -index 0 $rows] {
        lassign $row group name master x y status keep
        say [format "%-22s %-16s %10.2f %10.2f %-7s %s" $name $master $x $y $status [expr {$keep ? "yes" : "no"}]]
    }
    say ""

    # COUNTS
    foreach master [lsort [dict keys [dict merge $expected $found]]] {
        set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
        set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
        verdict [expr {$want == $have ? "PASS" : "FAIL"}] count "$master: $have, the plan has $want"
    }
    if {$flop_master ne "" && [regexp {^sg13g2_sdf} $flop_master]} {
        verdict FAIL count "the spare flop $flop_master is a scan flop, which the chains stage would take"
    }

    # CONNECTIONS
    if {[llength $untied]} {
        verdict FAIL ties "[llength $untied] inputs not tied, such as [lrange $untied 0 4]"
    } else {
        verdict PASS ties "all $inputs_checked spare inputs are driven by a tie cell"
    }
    verdict INFO outputs "$used spare outputs are connected"

    # DONT TOUCH
    if {[llength $loose]} {
        verdict FAIL dont_touch "[llength $loose] gates or ties lost dont_touch, such as [lrange $loose 0 4]"
    } else {
        verdict PASS dont_touch "all $gates_checked spare gates and ties are dont_touch"
    }
    if {[llength $touched]} {
        verdict FAIL dont_touch "[join $touched {, }], which stops the tree builder (ODB-0370)"
    } else {
        verdict PASS dont_touch "no spare flop is dont_touch"
    }

    # PLACEMENT
    if {[llength $unplaced]} {
        verdict FAIL placement "[llength $unplaced] spares not placed, such as [lrange $unplaced 0 4]"
    } else {
        verdict PASS placement [format "all %d spares are placed, each origin at most %.1f um (x plus y) from its group's site" [llength $rows] $farthest]
    }

    # SPACING
    # Nearest group by the centres of their cells
    set points {}
    dict for {group members} $centres {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $members {
            lassign $point x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lappend points [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    set nearest {}
    foreach point $points {
        lassign $point x y
        set best ""
        foreach other $points {
            if {$other eq $point} {
                continue
            }
            lassign $other ox oy
            set distance [expr {hypot($x - $ox, $y - $oy)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
            }
        }
        if {$best ne ""} {
            lappend nearest $best
        }
    }
    if {[llength $nearest]} {
        verdict INFO spacing [format "%d groups, nearest neighbour %.1f um minimum, %.1f mean, %.1f maximum" \
            [llength $points] [tcl::mathfunc::min {*}$nearest] \
            [expr {[tcl::mathop::+ {*}$nearest] / [llength $nearest]}] [tcl::mathfunc::max {*}$nearest]]
    } else {
        verdict FAIL spacing "[llength $points] groups found, too few to space"
    }
} message]} {
    verdict FAIL error $message
}
finish
