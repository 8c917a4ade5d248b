source $::env(FLOW_LIB)/flow.tcl

flow::load groute

# GLOBAL ROUTE
# Guides read from a file give the timer no wire parasitics (GRT-0008). On r28
# that showed 674 shift hold misses down to -0.78 ns, at memory data pins whose
# hold slack was +0.30 ns on placement estimates, and the repair took over an
# hour. The block is therefore routed again here, with the global route
# stage's layer settings.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.0
set congestion $reports/global_route_congestion_shift_route.rpt
file delete $congestion
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion] > 0} {
    error "the global route of the shift hold stage left congestion, see $congestion"
}
set ::clock_tree_built 1
flow::read_constraints shift
estimate_parasitics -global_routing

# SHIFT HOLD AT GLOBAL ROUTE
# Repair at global route works against func, where the chain ends and the scan
# inputs are not timed, and its wire buffers can speed those paths up. On the
# first layout with that repair, scan_out[0] missed hold in shift by 0.45 ns
# after a buffer went on its long wire from the AHB port.
report_worst_slack -min
report_tns -min
global_route -start_incremental
repair_timing -hold -hold_margin 0.03
detailed_placement
set congestion $reports/global_route_congestion_shift_hold.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion] > 0} {
    error "the incremental route after shift hold repair left congestion, see $congestion"
}
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -min
report_tns -min
write_guides $build/hold_groute.guide
flow::report_cells "shift hold at global route"
flow::save hold_groute
