source $::env(FLOW_LIB)/flow.tcl

flow::load detail

# GLOBAL ROUTE ESTIMATE
# Metal2 and Metal3 carry the pin access, so they keep the most headroom.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# Ten rounds of rip-up are enough for an estimate, and the default fifty take half an hour.
tee -file $reports/global_route.log "global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $reports/congestion_markers.rpt"
set file [open $reports/global_route.log]
set log [read $file]
close $file

# The final congestion table, from its header to its total.
set start [string first "Final congestion report:" $log]
if {$start < 0} {
    error "global_route printed no congestion report"
}
set table {}
foreach line [lrange [split [string range $log $start end] \n] 1 end] {
    lappend table $line
    if {[string match Total* $line]} {
        break
    }
}
regexp {Total wirelength: (\S+) um} $log -> wirelength
lappend table "Estimated signal wire length: $wirelength um"
set report [open $reports/congestion.txt w]
puts $report [join $table \n]
close $report
puts "FLOW congestion\n[join $table \n]"
