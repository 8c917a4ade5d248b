source $::env(FLOW_LIB)/flow.tcl

flow::load scan
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
flow::check_supplies

# CORE GRID
# The TopMetal1 straps are the block's supply pins, which the chip's TopMetal2
# crosses. Metal1 and Metal5 both run horizontally, so the rails reach
# TopMetal1 through via stacks and the Metal5 straps join it at every crossing.
# Each Metal5 strap lies midway between two rails, 34 rows apart from 9.5 rows
# up: pdngen drops the via stack of any rail that a strap covers, even on the
# same net, and that rail is then left floating (PDN-0179). This pitch and
# offset keep every strap out of the lane channels between the capture
# memories, where a strap at 60.48 um left one Metal5 track of overflow at a
# channel mouth.
set core_m5_width 2.0
set core_m5_pitch 128.52
set core_m5_offset 35.91
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $pdn_followpin_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $core_m5_width -pitch $core_m5_pitch -offset $core_m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_tm1_width -pitch $pdn_tm1_pitch -offset $pdn_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRIDS
# The SRAM supplies are upright Metal4 pins, so Metal5 straps cross them, one
# every 10 um with the two nets in turn. The short VDD! pins reach 38.8 um in
# from the pin edge, so the straps nearest that edge cross them. The first
# strap stands pdn_macro_m5_clear in from the pin edge: at 4 um, all 14 markers
# that r27's detailed routing left after 20 passes and a rip-up round lay
# between a memory's pin edge and its first strap, or on that strap's vias,
# where the wires from the channel rise over the memory. pdngen counts straps
# from the bottom of a grid, so each memory type and orientation gets a grid
# of its own, and on a memory with its pin edge on top (MX) the straps start
# at an offset that leaves the highest one the clearance below the top. The
# grid halo stops 0.5 um short of the placement halo: at the full 10 um the
# lower comb memory's halo edge overlaps the VDD rail at y 1,719.9 um, and
# pdngen drops that rail's via stacks across the whole comb column.
set grid_halo [expr {$macro_halo - 0.5}]
set strap_step [expr {$pdn_macro_m5_pitch / 2.0}]
set orients {}
foreach inst [flow::insts_of_master $macro_masters] {
    dict lappend orients [[$inst getMaster] getName] [$inst getOrient]
}
foreach master $macro_masters {
    set height [expr {[[[ord::get_db] findMaster $master] getHeight] / double([$block getDbUnitsPerMicron])}]
    foreach orient [lsort -unique [dict get $orients $master]] {
        set grid "sram_${master}_$orient"
        define_pdn_grid -name $grid -macro -cells $master -orient $orient \
            -halo [list $grid_halo $grid_halo $grid_halo $grid_halo] -grid_over_boundary
        if {$orient eq "R0"} {
            # Pin edge at the bottom: straps from the clearance up to the top.
            add_pdn_stripe -grid $grid -layer Metal5 -width $pdn_macro_m5_width -pitch $pdn_macro_m5_pitch \
                -offset $pdn_macro_m5_clear
        } elseif {$orient eq "MX"} {
            # Pin edge on top: the highest strap stands the clearance below it.
            set top [expr {$height - $pdn_macro_m5_clear}]
            set count [expr {int(floor($top / $strap_step)) + 1}]
            set offset [expr {$top - ($count - 1) * $strap_step}]
            add_pdn_stripe -grid $grid -layer Metal5 -width $pdn_macro_m5_width -pitch $pdn_macro_m5_pitch \
                -offset $offset -number_of_straps [expr {$count / 2}]
        } else {
            error "memory $master placed $orient, for which no grid is planned"
        }
        add_pdn_connect -grid $grid -layers {Metal4 Metal5}
        add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
    }
}

pdngen

# CHECKS
# Cells are not placed yet, so only the grid itself is checked here.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
flow::check_supplies
flow::save pdn
