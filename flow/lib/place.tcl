source $::env(FLOW_LIB)/flow.tcl

flow::load pdn
flow::read_constraints func

# SCAN ENABLE
# Placement sees the scan enable's load, but paths from it are timed in shift
# only, so they do not steer placement at the core period.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set block [ord::get_db_block]

# PORT BUFFERS
buffer_ports -inputs -outputs

# A lane's input buffers join its fence, since the fence sits at the lane's pins.
foreach lane {0 1 2 3} {
    set group [$block findGroup lane${lane}_receiver]
    set added 0
    foreach port [flow::ports_matching lane$lane [lindex [dict get $pin_groups lane$lane] 0]] {
        set net [[$block findBTerm $port] getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getGroup] eq "NULL"} {
                $group addInst $inst
                incr added
            }
        }
    }
    puts "FLOW fence lane $lane: $added port buffers added"
}

# NOTCH BLOCKAGE
# The placer counts a placement blockage against every fence, which gives the
# fences a negative free area and stops it (GPL-0305). The notch has no rows,
# so the blockage is lifted for global placement alone and then put back.
set notch {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}

# GLOBAL PLACEMENT
# Placement is driven by the functional mode, whose paths set the core period.
global_placement -density $place_density -timing_driven -routability_driven

foreach box $notch {
    odb::dbBlockage_create $block {*}$box
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
flow::report_cells "global placement"
flow::save place
