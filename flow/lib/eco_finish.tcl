source $::env(FLOW_LIB)/flow.tcl
source $::env(FLOW_LIB)/droute.tcl
set_thread_count $route_threads

# The end of an ECO round (eco.tcl), in a session of its own: antenna diodes,
# fill and the final views of the routed database that the round wrote.
set mode $::env(FLOW_ECO_MODE)
set from $::env(FLOW_ECO_FROM)
set to $::env(FLOW_ECO_TO)
flow::load ${to}_routed

# ANTENNAS
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set nets [check_antennas]
if {![string is integer -strict $nets]} {
    error "check_antennas returned no count: $nets"
}
puts "FLOW antennas after the $mode ECO: $nets nets"
if {$nets} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    check_placement -verbose
    detailed_route_clean $reports/eco_${mode}_drc.rpt "$mode ECO antennas"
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
