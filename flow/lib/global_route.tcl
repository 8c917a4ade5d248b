source $::env(FLOW_LIB)/flow.tcl

flow::load hold

# LAYERS
# Metal2 and Metal3 carry the pin access, so they keep the most headroom. With
# 0.65, 0.5 and 0.15 the nets leaving the west lane channels overflowed by
# 1,835 tracks, and with 0.4, 0.3 and 0.1 by 32 at the channels' mouths.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.05

# GLOBAL ROUTE
# The router keeps its result despite overflow, so that the congestion table is
# written, and the stage then stops on any overflow, since detailed routing
# would not converge.
tee -file $reports/global_route.log "global_route -allow_congestion -congestion_iterations 30 -verbose -congestion_report_file $reports/global_route_congestion.rpt"
set file [open $reports/global_route.log]
set log [read $file]
close $file
set start [string first "Final congestion report:" $log]
if {$start < 0} {
    error "global_route printed no congestion report"
}
set table [string range $log $start end]
puts "FLOW global route\n[string range $table 0 [string first "\n\n" $table]]"
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $table -> overflow]} {
    error "no total line in the congestion report"
}
if {$overflow > 0} {
    error "global route leaves an overflow of $overflow"
}

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose

# TIMING AT GLOBAL ROUTE
set ::clock_tree_built 1
flow::read_constraints func
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# FILL
# Plain fill cells only, because decap cells break M1.b next to some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

write_guides $build/groute.guide
flow::report_cells "global route"
flow::save groute
