source flow/grenadine_ftr/setup.tcl

set top grenadine_ftr
set views $::env(VIEWS_DIR)
set layout $::env(VIEWS_LAYOUT)
set part $::env(VIEWS_PART)
set report $::env(VIEWS_REPORT)
file mkdir [file dirname $report]
set lines {}
set failures 0

proc note {text} {
    lappend ::lines $text
}

proc fail {text} {
    lappend ::lines "FAIL $text"
    incr ::failures
}

proc finish {} {
    set verdict [expr {$::failures ? "FAIL" : "PASS"}]
    note "CHECK VIEWS $::part $verdict"
    set file [open $::report w]
    puts $file [join $::lines \n]
    close $file
    puts [join $::lines \n]
    exit [expr {$::failures > 0}]
}

proc need {path} {
    if {![file isfile $path]} {
        fail "missing $path"
        finish
    }
    return $path
}

proc box_text {box} {
    return [join [lmap value $box {format %.3f $value}] " "]
}

# Clock ports and case analysis of a mode, as its constraints state them.
proc mode_ports {mode kind} {
    set file [open [need constraints/$mode.sdc]]
    set text [read $file]
    close $file
    set found {}
    foreach line [split $text \n] {
        if {$kind eq "clocks" && [regexp {^\s*create_clock\s.*\[get_ports\s+\{?([\w\[\]]+)\}?\]} $line -> port]} {
            lappend found $port
        } elseif {$kind eq "constants" && [regexp {^\s*set_case_analysis\s+[01]\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]} $line -> port]} {
            lappend found $port
        }
    }
    if {$kind eq "clocks" && ![llength $found]} {
        fail "constraints/$mode.sdc creates no clock on a port"
    }
    return $found
}

proc abstract_part {} {
    global views layout top die_box notch_box routing_layers pin_groups pin_layer

    # LAYOUT AND ABSTRACT
    read_db [need $layout]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    read_lef [need $views/$top.lef]
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        fail "$views/$top.lef defines no macro $top"
        finish
    }
    note "abstract: $views/$top.lef, layout: $layout"

    # OUTLINE
    lassign $die_box x1 y1 x2 y2
    lassign $notch_box nx1 ny1 nx2 ny2
    set size [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
    if {[$master getType] ne "BLOCK"} {
        fail "macro class [$master getType], not BLOCK"
    }
    if {$size ne [list [expr {double($x2 - $x1)}] [expr {double($y2 - $y1)}]]} {
        fail "macro size $size against the die $die_box"
    }
    note "macro: class [$master getType], size [join $size { x }] um"

    # OBSTRUCTIONS
    # The overlap layer and each routing layer must cover the L exactly, and
    # nothing else may be obstructed.
    set areas {}
    foreach obstruction [$master getObstructions] {
        set layer [[$obstruction getTechLayer] getName]
        set box [list [expr {double([$obstruction xMin]) / $dbu}] [expr {double([$obstruction yMin]) / $dbu}] \
            [expr {double([$obstruction xMax]) / $dbu}] [expr {double([$obstruction yMax]) / $dbu}]]
        lassign $box bx1 by1 bx2 by2
        if {$layer ni [list OVERLAP {*}$routing_layers]} {
            fail "obstruction on $layer ([box_text $box])"
        }
        if {$bx1 < $x1 || $by1 < $y1 || $bx2 > $x2 || $by2 > $y2} {
            fail "obstruction on $layer ([box_text $box]) leaves the die"
        }
        if {$bx2 > $nx1 && $by2 > $ny1 && $bx1 < $nx2 && $by1 < $ny2} {
            fail "obstruction on $layer ([box_text $box]) enters the notch"
        }
        set area [expr {($bx2 - $bx1) * ($by2 - $by1)}]
        if {[dict exists $areas $layer]} {
            set area [expr {$area + [dict get $areas $layer]}]
        }
        dict set areas $layer $area
    }
    set l_area [expr {($x2 - $x1) * ($y2 - $y1) - ($nx2 - $nx1) * ($ny2 - $ny1)}]
    foreach layer [list OVERLAP {*}$routing_layers] {
        set area [expr {[dict exists $areas $layer] ? [dict get $areas $layer] : 0.0}]
        if {abs($area - $l_area) > 1.0} {
            fail "obstructions on $layer cover [format %.0f $area] um2 against the L's [format %.0f $l_area] um2"
        }
    }
    note "obstructions: [join [dict keys $areas] {, }], each [format %.0f $l_area] um2 (the L)"

    # PINS AGAINST THE LAYOUT
    set layout_pins {}
    set unread {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} {
            lappend unread $name
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend layout_pins $name [list [[$box getTechLayer] getName] \
                    [box_text [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]]
            }
        }
    }
    set abstract_pins {}
    set uses {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        dict set uses $name [$mterm getSigType]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict lappend abstract_pins $name [list [[$box getTechLayer] getName] \
                    [box_text [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]]
            }
        }
    }
    set signal_count 0
    foreach name [lsort -dictionary [dict keys $layout_pins]] {
        incr signal_count
        if {![dict exists $abstract_pins $name]} {
            fail "pin $name of the layout is not in the abstract"
        } elseif {[lsort [dict get $abstract_pins $name]] ne [lsort [dict get $layout_pins $name]]} {
            fail "pin $name: abstract [dict get $abstract_pins $name], layout [dict get $layout_pins $name]"
        }
    }
    foreach name [dict keys $abstract_pins] {
        if {![dict exists $layout_pins $name] && [dict get $uses $name] ni {POWER GROUND}} {
            fail "pin $name of the abstract is not in the layout"
        }
    }
    note "signal pins: $signal_count in the layout, [expr {[dict size $abstract_pins] - 2}] in the abstract"

    # SUPPLY PINS
    # The chip joins the block on the TopMetal1 straps, which are the special
    # wires of each supply on that layer.
    foreach supply {VDD VSS} use {POWER GROUND} {
        if {![dict exists $abstract_pins $supply] || [dict get $uses $supply] ne $use} {
            fail "no $use pin $supply in the abstract"
            continue
        }
        set straps {}
        foreach swire [[$block findNet $supply] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
                    lappend straps [list TopMetal1 [box_text [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]]
                }
            }
        }
        set shapes [dict get $abstract_pins $supply]
        set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
        if {$layers ne "TopMetal1"} {
            fail "supply pin $supply on $layers, not TopMetal1 alone"
        }
        if {[lsort $shapes] ne [lsort $straps]} {
            fail "supply pin $supply: [llength $shapes] shapes in the abstract, [llength $straps] TopMetal1 straps in the layout"
        }
        note "supply pin $supply: [llength $shapes] TopMetal1 straps, as in the layout"
    }

    # EDGES AND LAYERS
    set placed {}
    foreach {group entry} $pin_groups {
        lassign $entry patterns edge span
        set expected $pin_layer($edge)
        foreach pattern $patterns {
            foreach name [dict keys $abstract_pins] {
                if {![string match $pattern $name] || [dict exists $placed $name]} {
                    continue
                }
                dict set placed $name $edge
                foreach shape [dict get $abstract_pins $name] {
                    lassign $shape layer box
                    lassign $box bx1 by1 bx2 by2
                    switch $edge {
                        south {set touches [expr {$by1 == $y1}]}
                        west {set touches [expr {$bx1 == $x1}]}
                        notch_south {set touches [expr {$by2 == $ny1 && $bx1 >= $nx1}]}
                        notch_west {set touches [expr {$bx2 == $nx1 && $by1 >= $ny1}]}
                        default {set touches 0}
                    }
                    if {!$touches || $layer ne $expected} {
                        fail "pin $name of group $group on $layer at ($box), not on $expected at the $edge edge"
                    }
                }
            }
        }
    }
    foreach name [dict keys $layout_pins] {
        if {![dict exists $placed $name]} {
            fail "pin $name belongs to no pin group of the floorplan"
        }
    }
    note "edges: [dict size $placed] pins on the edge and layer of their group"

    # CLOCK PINS
    set clocks [mode_ports func clocks]
    foreach name [dict keys $uses] {
        set use [dict get $uses $name]
        if {$name in $clocks && $use ne "CLOCK"} {
            fail "clock pin $name is marked $use"
        } elseif {$name ni $clocks && $use eq "CLOCK"} {
            fail "pin $name is marked CLOCK but no clock is created on it"
        }
    }
    note "clock pins: [join $clocks {, }] marked USE CLOCK"

    # TIMING MODELS
    # Each model must list every signal pin of the abstract, time every input
    # that the mode does not hold constant against some clock, give every
    # output a clock-to-output arc and every clock its insertion.
    # The models of one cell at several corners are taken by OpenSTA as corner
    # variants of each other, and it warns of every arc that differs by mode.
    suppress_message STA 1111
    note "unread inputs, with no arc in any model: [join $unread {, }]"
    foreach model {func_slow func_typ func_fast shift_slow shift_fast} {
        set mode [lindex [split $model _] 0]
        set file [need $views/${top}_$model.lib]
        read_liberty $file
        set cell [get_lib_cells ${top}_$model/$top]
        if {$cell eq ""} {
            fail "$file has no cell $top in library ${top}_$model"
            continue
        }
        set ports {}
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            if {[$port is_bus]} {
                set members [$port member_iterator]
                while {[$members has_next]} {
                    lappend ports [get_name [$members next]]
                }
                $members finish
            } else {
                lappend ports [get_name $port]
            }
        }
        $iterator finish
        set checks {}
        set outputs {}
        set trees {}
        set related {}
        foreach arcs [$cell timing_arc_sets] {
            set role [$arcs role]
            set to [get_name [$arcs to]]
            if {[string match "*clock tree path" $role]} {
                dict lappend trees $to $role
                continue
            }
            set from [get_name [$arcs from]]
            dict set related $from 1
            if {$role in {setup hold recovery removal}} {
                dict lappend checks $to $role
            } elseif {$role eq "Reg Clk to Q"} {
                dict lappend outputs $to $from
            }
        }
        set clocks [mode_ports $mode clocks]
        set constants [mode_ports $mode constants]
        foreach name [dict keys $abstract_pins] {
            if {[dict get $uses $name] in {POWER GROUND}} {
                continue
            }
            if {$name ni $ports} {
                fail "$model: pin $name is not in the model"
                continue
            }
            set direction [get_property [get_lib_pins ${top}_$model/$top/$name] direction]
            if {$name in $clocks} {
                if {[lsort -unique [dict get $trees $name]] ne {{max clock tree path} {min clock tree path}} || ![dict exists $related $name]} {
                    fail "$model: clock $name has no insertion or no arc"
                }
            } elseif {$name in $constants || $name in $unread} {
                continue
            } elseif {$direction eq "input" && ![dict exists $checks $name]} {
                fail "$model: input $name has no setup or hold arc"
            } elseif {$direction eq "output" && ![dict exists $outputs $name]} {
                fail "$model: output $name has no clock-to-output arc"
            }
        }
        foreach name $ports {
            if {![dict exists $abstract_pins $name]} {
                fail "$model: pin $name is not in the abstract"
            }
        }
        note [format "model %-10s %3d pins, %3d with checks, %2d with clock-to-output, clocks %s, held constant %s" \
            $model [llength $ports] [dict size $checks] [dict size $outputs] [join $clocks ,] [expr {[llength $constants] ? [join $constants ,] : "none"}]]
    }
}

proc netlist_part {} {
    global views top tech_lef cell_lef sram_dir macro_masters corner_libs

    # NETLIST AND PARASITICS
    # The netlist is linked against the kit and each corner's SPEF is read onto
    # it, one corner a session as sign-off reads them.
    set corner $::env(VIEWS_CORNER)
    define_corners $corner
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef $sram_dir/lef/$master.lef
    }
    read_verilog [need $views/$top.v]
    link_design $top
    set block [ord::get_db_block]
    note "netlist: $views/$top.v, [llength [$block getInsts]] instances, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"
    tee -variable log -quiet "read_spef [need $views/${top}_$corner.spef]"
    set warnings [regexp -all -inline -line {^\[WARNING.*$} $log]
    foreach warning $warnings {
        fail "read_spef $corner: $warning"
    }
    tee -variable log -quiet "report_parasitic_annotation -report_unannotated"
    set counts [regexp -all -inline -line {^Found\s+(\d+)\s+(unannotated|partially unannotated) drivers} $log]
    if {[llength $counts] != 6} {
        fail "report_parasitic_annotation did not print both driver counts:\n$log"
        return
    }

    # A driver whose net reaches no other pin has no wire to extract (an unread
    # input, or a clock-tree load cell whose output is left open). Every other
    # unannotated driver fails.
    set drivers {}
    foreach line [split $log \n] {
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            lappend drivers $name
        }
    }
    set listed [expr {[lindex $counts 1] + [lindex $counts 4]}]
    if {[llength $drivers] != $listed} {
        fail "report_parasitic_annotation counted $listed drivers and listed [llength $drivers]"
    }
    set open {}
    set missing {}
    foreach name $drivers {
        if {[set bterm [$block findBTerm $name]] ne "NULL"} {
            set net [$bterm getNet]
        } elseif {[regexp {^(.*)/([^/]+)$} $name -> instance terminal] && [set inst [$block findInst $instance]] ne "NULL"
                  && [set iterm [$inst findITerm $terminal]] ne "NULL"} {
            set net [$iterm getNet]
        } else {
            fail "unannotated driver $name is not in the netlist"
            continue
        }
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend missing $name
        } else {
            lappend open $name
        }
    }
    if {[llength $missing]} {
        fail "$corner: [llength $missing] drivers of connected nets have no parasitics, first [lrange $missing 0 9]"
    }
    note "parasitics $corner: ${top}_$corner.spef, [llength $missing] connected nets without parasitics, [llength $open] open drivers with nothing to extract ([join [lrange $open 0 5] {, }] ...)"
}

proc supplies_part {} {
    global views top tech_lef cell_lef sram_dir macro_masters

    # NETLIST WITH SUPPLIES
    # The copy for the chip's LVS must join every supply pin of every instance
    # to VDD or VSS by its own connections.
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef $sram_dir/lef/$master.lef
    }
    read_verilog [need $views/$top.pg.v]
    link_design $top
    set block [ord::get_db_block]
    set open 0
    set pins 0
    set wrong {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            incr pins
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                incr open
            } elseif {[$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
                lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
            }
        }
    }
    foreach supply {VDD VSS} {
        if {[$block findBTerm $supply] eq "NULL"} {
            fail "$top.pg.v has no port $supply"
        }
    }
    if {$open} {
        fail "$open supply pins are unconnected in $top.pg.v"
    }
    if {[llength $wrong]} {
        fail "[llength $wrong] supply pins on the wrong net, first [lrange $wrong 0 4]"
    }
    note "netlist with supplies: $views/$top.pg.v, [llength [$block getInsts]] instances, $pins supply pins, $open unconnected"
}

if {[catch {${part}_part} message]} {
    fail "the $part check stopped: $message"
}
finish
