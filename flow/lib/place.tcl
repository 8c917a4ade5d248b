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
# With the default overflow points the resizer's rebuffering stopped with
# RSZ-2008 in the first timing-driven pass, so the passes run at 0.5 and 0.3.
global_placement -density $place_density -timing_driven -routability_driven \
    -timing_driven_net_reweight_overflow {50 30}

foreach box $notch {
    odb::dbBlockage_create $block {*}$box
}

# READ REGISTERS
# Global placement can leave a memory's read register behind the memory, on
# the far side from its pin. On the comb update's register-stage trial 12 port A
# registers of the lower comb memory lay south of it, and their clock gate's
# net then ran round the memory and set the core tree's latest register at
# 3.05 ns, 0.36 ns behind the next branch. Such a register is moved to its
# pin, one row outside the halo, and the detail stage legalises it.
set moved 0
foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} {
        continue
    }
    set box [$memory getBBox]
    foreach iterm [$memory getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set pins_on_top [expr {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])}]
        foreach load [[$iterm getNet] getITerms] {
            set register [$load getInst]
            if {$register eq $memory} {
                continue
            }
            set row [[$register getMaster] getHeight]
            lassign [$register getLocation] x y
            if {$x < [$box xMin] || $x > [$box xMax]} {
                continue
            }
            if {$pins_on_top && $y < [$box yMin]} {
                $register setLocation $pin_x [expr {[$box yMax] + [flow::dbu $macro_halo] + $row}]
            } elseif {!$pins_on_top && $y > [$box yMax]} {
                $register setLocation $pin_x [expr {[$box yMin] - [flow::dbu $macro_halo] - 2 * $row}]
            } else {
                continue
            }
            incr moved
        }
    }
}
puts "FLOW read registers moved to their memory's pin edge: $moved"

# TIE CELLS
# Synthesis leaves one tie cell for each constant, and repair never buffers a
# constant net. Its loads are split here by place, in squares of tie_square um
# and groups of at most tie_group loads, and each group gets its own tie.
set tie_pins [dict create {*}$tie_high {*}$tie_low]
set tie_count 0
foreach tie [flow::insts_of_master [dict keys $tie_pins]] {
    set master [$tie getMaster]
    set pin [dict get $tie_pins [$master getName]]
    set net [[$tie findITerm $pin] getNet]
    set squares {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $tie} {
            continue
        }
        # A memory's pins lie far from its origin, so loads are placed by their pins.
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [$inst getLocation] x y
        }
        dict lappend squares "[expr {$x / [flow::dbu $tie_square]}] [expr {$y / [flow::dbu $tie_square]}]" [list $x $y $iterm]
    }
    dict for {square loads} $squares {
        set loads [lsort -integer -index 0 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first $tie_group} {
            set group [lrange $loads $first [expr {$first + $tie_group - 1}]]
            incr tie_count
            set new_tie [odb::dbInst_create $block $master "tie_$tie_count"]
            set new_net [odb::dbNet_create $block "tie_net_$tie_count"]
            [$new_tie findITerm $pin] connect $new_net
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load x y iterm
                $iterm disconnect
                $iterm connect $new_net
                incr sum_x $x
                incr sum_y $y
            }
            $new_tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $new_tie setPlacementStatus PLACED
        }
    }
    if {![llength [$net getBTerms]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
puts "FLOW tie cells after splitting: $tie_count"

# SPARE CELLS
source $::env(FLOW_LIB)/spares.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns
flow::report_cells "global placement"
flow::save place
