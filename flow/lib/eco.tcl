source $::env(FLOW_LIB)/flow.tcl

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

# REPAIR
global_route -start_incremental
if {$mode eq "func"} {
    repair_design -slew_margin 5 -cap_margin 5
    repair_timing -setup -setup_margin 0.02 -repair_tns 100
}
repair_timing -hold -hold_margin 0.02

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
global_route -end_incremental

# DETAILED ROUTE
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $reports/eco_${mode}_drc.rpt -verbose 1
set nets [check_antennas]
if {![string is integer -strict $nets]} {
    error "check_antennas returned no count: $nets"
}
puts "FLOW antennas after the $mode ECO: $nets nets"
if {$nets} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    check_placement -verbose
    detailed_route -output_drc $reports/eco_${mode}_drc.rpt -verbose 1
}
check_antennas -report_file $reports/antennas_$to.txt

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# FINAL VIEWS
global_connect
flow::check_supplies
flow::report_cells "$mode ECO"
flow::save $to
write_def $build/$to.def
write_verilog $build/$to.v
file copy -force $build/$from.lefs $build/$to.lefs
