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
# The SRAM supplies are upright Metal4 pins, so Metal5 straps cross them.
# Straps repeat every 20 um from 5 um in, which reaches the short VDD! pins
# near the pin edge in either orientation. The grid halo stops 0.5 um short of
# the placement halo: at the full 10 um the lower comb memory's halo edge
# overlaps the VDD rail at y 1,719.9 um, and pdngen drops that rail's via
# stacks across the whole comb column.
set grid_halo [expr {$macro_halo - 0.5}]
define_pdn_grid -name sram -macro -cells $macro_masters -halo [list $grid_halo $grid_halo $grid_halo $grid_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $pdn_macro_m5_width -pitch $pdn_macro_m5_pitch -offset $pdn_macro_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
# Cells are not placed yet, so only the grid itself is checked here.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
flow::check_supplies
flow::save pdn
