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
# crosses. Rails reach them through via stacks, which leaves Metal5 to signals
# outside the macros.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $pdn_followpin_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_tm1_width -pitch $pdn_tm1_pitch -offset $pdn_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRIDS
# The SRAM supplies are upright Metal4 pins, so Metal5 straps cross them.
# Straps repeat every 20 um from 5 um in, which reaches the short VDD! pins
# near the pin edge in either orientation.
define_pdn_grid -name sram -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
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
