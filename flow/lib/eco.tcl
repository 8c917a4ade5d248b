source $::env(FLOW_LIB)/flow.tcl
source $::env(FLOW_LIB)/droute.tcl
set_thread_count $route_threads

set mode $::env(FLOW_ECO_MODE)
set from $::env(FLOW_ECO_FROM)
set to $::env(FLOW_ECO_TO)
flow::load $from
set block [ord::get_db_block]

# EXTRACTION
foreach corner $corners {
    file delete $reports/${from}_$corner.spef
}
set ::env(FLOW_EXTRACT_STAGE) $from
exec openroad -no_init -exit $::env(FLOW_LIB)/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
    read_spef -corner $corner $reports/${from}_$corner.spef
}
set ::clock_tree_built 1
flow::read_constraints $mode
puts "FLOW before the $mode ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# SNAPSHOT
# Only nets whose pins change, or whose cells move or change size, lose their
# wires and are routed again.
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
}
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# DRIVER BUFFERS
# On a routed layout repair_design has no parasitics for the nets that it
# would change (EST-0027), so it leaves long nets over their slew and
# capacitance limits. Each such net at a corner gets a buffer beside its
# driver instead, or a larger buffer where the driver is one. A net keeps its
# extracted wire until it is routed again, so each net is treated once.
# A pin within the margin of its limit is treated too: sign-off's extraction
# read a memory output pin at 65.2 fF that this one had under its 64 fF limit,
# 1.9% apart (r17). A list of every pin took 23 minutes, so the design's slew
# limit is lowered by the margin for a list of violators, and the nets on the
# memories' pins, whose own limits are tighter, are listed net by net.
# Capacitance away from the memories is checked against the plain limits.
set limit_margin 0.05
set strengthened {}

# Rows of report_check_types: instance pins and ports, with their limit and value.
proc eco_limit_rows {report} {
    set rows {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)/(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((VIOLATED|MET)\)} $line -> inst_name pin_name limit value]} {
            lappend rows [list pin $inst_name $pin_name $limit $value]
        } elseif {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((VIOLATED|MET)\)} $line -> port_name limit value]} {
            lappend rows [list port $port_name "" $limit $value]
        } elseif {[regexp {VIOLATED|MET} $line]} {
            error "unparsed limit check line: $line"
        }
    }
    return $rows
}

proc eco_default_max_transition {corner} {
    set file [open [lindex $::corner_libs($corner) 0]]
    set text [read $file]
    close $file
    if {![regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $text -> limit]} {
        error "no default_max_transition in [lindex $::corner_libs($corner) 0]"
    }
    return $limit
}

# The largest capacitance limit of the libraries that are loaded.
proc eco_largest_capacitance_limit {} {
    set largest 0.0
    foreach corner $::corners {
        foreach lib $::corner_libs($corner) {
            set file [open $lib]
            foreach {match value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.]+)\s*;} [read $file]] {
                if {$value > $largest} {
                    set largest $value
                }
            }
            close $file
        }
    }
    if {$largest <= 0.0} {
        error "no max_capacitance in the libraries"
    }
    return $largest
}

proc eco_strengthen_drivers {corner prefix} {
    set block [ord::get_db_block]
    set margin $::limit_margin
    set options "-max_slew -max_capacitance -digits 5 -no_line_splits -corner $corner"
    set default_limit [eco_default_max_transition $corner]
    set_max_transition [expr {$default_limit * (1.0 - $margin)}] [current_design]
    tee -variable report -quiet "report_check_types $options -violators"
    set_max_transition $default_limit [current_design]
    set rows [eco_limit_rows $report]
    set listed [llength $rows]

    # Capacitance pins are listed worst slack first. The list is long enough
    # when its last slack exceeds the margin of the largest limit, or when it
    # ends before its count.
    set largest [eco_largest_capacitance_limit]
    set count 1000
    while 1 {
        tee -variable report -quiet "report_check_types -max_capacitance -digits 5 -no_line_splits -corner $corner -max_count $count"
        set capacitance_rows [eco_limit_rows $report]
        if {![llength $capacitance_rows]} {
            error "no capacitance rows at $corner"
        }
        lassign [lindex $capacitance_rows end] kind name pin_name limit value
        if {[llength $capacitance_rows] < $count || $limit - $value > $margin * $largest} {
            break
        }
        set count [expr {$count * 4}]
    }
    lappend rows {*}$capacitance_rows

    set memory_nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL" && ![$net isSpecial]} {
                    dict set memory_nets [$net getName] 1
                }
            }
        }
    }
    if {![dict size $memory_nets]} {
        error "no net on a memory signal pin"
    }
    foreach name [dict keys $memory_nets] {
        set net [get_nets -quiet $name]
        if {[llength $net] != 1} {
            error "memory net $name is not found once by get_nets"
        }
        tee -variable report -quiet "report_check_types $options -max_count 1000 -net $net"
        lappend rows {*}[eco_limit_rows $report]
    }
    set pins {}
    set ports {}
    foreach row $rows {
        lassign $row kind name pin_name limit value
        if {$value < $limit * (1.0 - $margin)} {
            continue
        }
        if {$kind eq "port"} {
            lappend ports $name
        } else {
            dict set pins "$name/$pin_name" [list $name $pin_name]
        }
    }
    set checked "$listed violators of the lowered slew limit, [llength $capacitance_rows] capacitance pins, [dict size $memory_nets] memory nets"
    # A port's own check is on the net of its driver, which is treated as a pin.
    foreach port_name $ports {
        set bterm [$block findBTerm $port_name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "port $port_name in the limit checks is not in the block"
        }
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                dict set pins "[flow::plain_name $inst]/[[$iterm getMTerm] getName]" \
                    [list [flow::plain_name $inst] [[$iterm getMTerm] getName]]
            }
        }
    }
    set nets [eco_nets_of_pins $pins]
    lassign [eco_buffer_drivers $nets $prefix] resized inserted skipped
    puts "FLOW driver buffers at $corner: $checked; [dict size $pins] within [expr {100 * $margin}]% of their limits or over, [dict size $nets] nets, $resized drivers resized, $inserted buffers inserted, $skipped skipped"
}

# Nets of instance pins given as a dict of {instance pin}, each net once in the round.
proc eco_nets_of_pins {pins} {
    set block [ord::get_db_block]
    set by_name {}
    foreach inst [$block getInsts] {
        dict set by_name [flow::plain_name $inst] $inst
    }
    set nets {}
    foreach {key pin} $pins {
        lassign $pin inst_name pin_name
        if {![dict exists $by_name $inst_name]} {
            error "pin $key names no instance"
        }
        set iterm [[dict get $by_name $inst_name] findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "pin $key is not found"
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && ![dict exists $::strengthened [$net getName]]} {
            dict set nets [$net getName] $net
            dict set ::strengthened [$net getName] 1
        }
    }
    return $nets
}

# A buffer or inverter that drives the net is made larger. Any other driver
# gets a buffer beside it, which takes over the net.
proc eco_buffer_drivers {nets prefix} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
    set resized 0
    set inserted 0
    set skipped 0
    foreach {name net} $nets {
        set driver ""
        set clock 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {$driver eq "" || $clock} {
            puts "FLOW driver buffers: $name skipped (clock net or port driver)"
            incr skipped
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size]} {
            set bigger [expr {$size >= 8 ? 16 : 8}]
            if {$size < 16} {
                replace_cell [get_cells [$inst getName]] sg13g2_${kind}_$bigger
                incr resized
                continue
            }
        }
        if {[llength [$net getBTerms]]} {
            puts "FLOW driver buffers: $name skipped (port on the net)"
            incr skipped
            continue
        }
        # The driver moves to a new net and the buffer takes the old one, whose
        # extracted wire still runs from the same place to the same loads. The
        # other way round, the driver's short stub kept the long wire's delay
        # until the next extraction, and hold repair trusted it: a scan path
        # into read_issued then missed hold by 0.25 ns at the fast corner.
        set buffer [odb::dbInst_create $block $buffer_master "${prefix}_$inserted"]
        set driver_net [odb::dbNet_create $block "${prefix}_net_$inserted"]
        if {$buffer eq "NULL" || $driver_net eq "NULL"} {
            error "the name ${prefix}_$inserted is taken"
        }
        $driver disconnect
        $driver connect $driver_net
        [$buffer findITerm A] connect $driver_net
        [$buffer findITerm X] connect $net
        lassign [$driver getAvgXY] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr inserted
    }
    return [list $resized $inserted $skipped]
}

# PORT BUFFERS
# Scan stitching can join a scan output port straight to a register's output
# net, and only a long wire gets a buffer from repair (r21's scan_out[6]).
# An output port that shares its net with logic, or whose driver is no
# buffer, gets a buffer of its own. The port keeps its net, which often
# carries the port's name: a port moved to a new net left the old one named
# scan_out[1] on the driver's side, and the written netlist then looped
# through the port.
proc eco_port_buffers {prefix} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
    set inserted 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$driver ne "" && $loads == 0 && [llength [$net getBTerms]] == 1
                && [regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set buffer [odb::dbInst_create $block $buffer_master "${prefix}_$inserted"]
        set logic_net [odb::dbNet_create $block "${prefix}_net_$inserted"]
        if {$buffer eq "NULL" || $logic_net eq "NULL"} {
            error "the name ${prefix}_$inserted is taken"
        }
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $logic_net
        }
        [$buffer findITerm A] connect $logic_net
        [$buffer findITerm X] connect $net
        set box [$bterm getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        puts "FLOW port buffer: [$bterm getName] gets ${prefix}_$inserted"
        incr inserted
    }
    puts "FLOW port buffers: $inserted inserted"
}

# SLOW DRIVERS
# Without a Steiner tree repair_timing buffers no routed net (RSZ-0075), so a
# long wire on a failing path stays. In r21 a comb_update register drove
# 224 fF at 0.86 ns of slew and missed setup by 0.33 ns at sign-off. Drivers
# with a slow output on a path under the margin get a buffer beside them.
proc eco_slow_drivers {slack_margin slew_limit prefix} {
    set pins {}
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $slack_margin -sort_by_slack]
    foreach path_end $paths {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin is_register_clock]} {
                break
            }
            if {[$pin is_driver] && ![$pin is_top_level_port] && [get_property $pin slew_max] > $slew_limit} {
                set name [get_full_name $pin]
                regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
                dict set pins $name [list $inst_name $pin_name]
            }
        }
    }
    set nets [eco_nets_of_pins $pins]
    lassign [eco_buffer_drivers $nets $prefix] resized inserted skipped
    puts "FLOW slow drivers: [llength $paths] paths under $slack_margin ns, [dict size $pins] drivers over $slew_limit ns, [dict size $nets] nets, $resized drivers resized, $inserted buffers inserted, $skipped skipped"
    return [expr {$resized + $inserted}]
}

# REPAIR
global_route -start_incremental
foreach corner $corners {
    eco_strengthen_drivers $corner ${to}_driver_$corner
}
# repair_timing times the nets that it changes with wire-load models
# (EST-0027), and r21's comb_update path read met here and missed by 0.33 ns
# at sign-off. Slow drivers are buffered first, while every wire is still the
# extracted one, in passes until none is left.
# repair_design is not run. It counts antenna diodes as fanout, and the 32
# unit buffers that it placed without wires drove up to 435 fF.
if {$mode eq "func"} {
    eco_port_buffers ${to}_port
    foreach pass {1 2 3} {
        if {![eco_slow_drivers 0.02 0.3 ${to}_slow$pass]} {
            break
        }
    }
    report_worst_slack -max
    repair_timing -setup -setup_margin 0.02 -repair_tns 100
}
# Sign-off read a hold path 0.033 ns worse than this extraction after a round
# with a margin of 0.02 ns (r17b), so hold is repaired to 0.05 ns.
repair_timing -hold -hold_margin 0.05

# LEGALISATION
# Cells that the repair left alone are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
        dict set changed_cells $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set pins [net_pins $net]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    foreach pin $pins {
        if {[dict exists $changed_cells [lindex $pin 0]]} {
            set touched 1
        }
    }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted $touched
}
puts "FLOW ECO $mode: [dict size $changed_cells] cells new, moved or resized, $rerouted nets routed again"
# The incremental route of r20's round stopped on congestion (GRT-0232) with
# 312 nets to route, so it keeps its routes despite overflow, says where, and
# leaves the rest to detailed routing, whose violations then decide.
set congestion $reports/eco_${mode}_congestion.rpt
file delete $congestion
tee -variable log "global_route -end_incremental -allow_congestion -congestion_report_file $congestion"
if {[file exists $congestion] && [file size $congestion] > 0} {
    set file [open $congestion]
    set cells [regexp -all {violation type} [read $file]]
    close $file
    puts "FLOW incremental route of the $mode ECO: overflow in $cells routing cells, see $congestion"
} elseif {[string match "*GRT-0115*" $log]} {
    puts "FLOW incremental route of the $mode ECO: overflow (GRT-0115), no report written"
} else {
    puts "FLOW incremental route of the $mode ECO: no overflow"
}

# DETAILED ROUTE
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route_clean $reports/eco_${mode}_drc.rpt "$mode ECO"

# ANTENNAS, FILL AND VIEWS
# The diode repair routes its diodes with the global router of its session.
# Here that router still holds the round's overflow, and after r20's func
# round the detailed route that followed the repair refused its guides
# (DRT-0352). The main route's antenna rounds start from guides read from a
# file and ran clean, so the rest of the round runs in a session of its own.
write_db $build/${to}_routed.odb
exec openroad -no_init -exit $::env(FLOW_LIB)/eco_finish.tcl >@ stdout 2>@ stderr
file delete $build/${to}_routed.odb
