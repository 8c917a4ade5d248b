source $::env(FLOW_LIB)/flow.tcl

flow::load repair

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# Every placed cell must now reach the grid.
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
flow::check_supplies

flow::report_cells "detailed placement"
flow::save detail
