# CHANNELS
# A capture column has rows only in its fenced channels, so a cell that the
# tree builder or a repair puts anywhere in the column joins the channel
# nearest to it and stays next to its loads.
proc flow::join_channels {} {
    set block [ord::get_db_block]
    set channels {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region ne "NULL" && [regexp {_channel$} [$region getName]]} {
            set box [lindex [$region getBoundaries] 0]
            lappend channels [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set columns {}
    foreach name {west_column east_column} {
        lappend columns [flow::dbu_box [dict get $::macro_regions $name]]
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE FIRM LOCKED COVER}} {
            continue
        }
        lassign [$inst getLocation] x y
        set best ""
        foreach column $columns {
            lassign $column - bottom - top
            if {$y < $bottom || $y >= $top} {
                continue
            }
            foreach channel $channels {
                lassign $channel group x1 y1 x2 y2
                if {$x < $x1 || $x >= $x2} {
                    continue
                }
                set distance [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
                if {$best eq "" || $distance < [lindex $best 1]} {
                    set best [list $group $distance]
                }
            }
        }
        if {$best ne ""} {
            [lindex $best 0] addInst $inst
            incr joined
        }
    }
    puts "FLOW cells joining the lane channels: $joined"
}
