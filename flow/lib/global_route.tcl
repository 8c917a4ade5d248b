source $::env(FLOW_LIB)/flow.tcl

# The router keeps its result despite overflow, so that the congestion table is
# written, and the overflow is then read from it.
proc flow::read_overflow {log_file} {
    set file [open $log_file]
    set log [read $file]
    close $file
    set start [string last "Final congestion report:" $log]
    if {$start < 0} {
        error "global_route printed no congestion report in $log_file"
    }
    set table [string range $log $start end]
    puts "FLOW global route\n[string range $table 0 [string first "\n\n" $table]]"
    if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $table -> overflow]} {
        error "no total line in the congestion report of $log_file"
    }
    return $overflow
}

# A full route must end without overflow, since detailed routing would not
# converge. Where overflow remains, Metal3 gives up half of its reserve and the
# route runs again. On one placement 19 tracks stayed over after 50 rounds,
# all on horizontal layers at the mouth of the west lane 0 channel.
proc flow::route_full {label rounds} {
    set log_file $::reports/global_route_$label.log
    tee -file $log_file "global_route -allow_congestion -congestion_iterations $rounds -verbose -congestion_report_file $::reports/global_route_congestion_$label.rpt"
    set overflow [flow::read_overflow $log_file]
    if {$overflow > 0 && $::metal3_adjustment > 0.1} {
        puts "FLOW global route $label: overflow of $overflow, Metal3 adjustment lowered to 0.1"
        set ::metal3_adjustment 0.1
        set_global_routing_layer_adjustment Metal3 $::metal3_adjustment
        set log_file $::reports/global_route_${label}_metal3.log
        tee -file $log_file "global_route -allow_congestion -congestion_iterations $rounds -verbose -congestion_report_file $::reports/global_route_congestion_${label}_metal3.rpt"
        set overflow [flow::read_overflow $log_file]
    }
    if {$overflow > 0} {
        error "global route $label leaves an overflow of $overflow"
    }
}

flow::load hold

# LAYERS
# Metal2 carries the pin access, so it keeps the most headroom. With 0.65, 0.5
# and 0.15 the nets leaving the west lane channels overflowed by 1,835 tracks;
# 0.4, 0.25 and 0.05 routed globally but left Metal2 so full that detailed
# routing took 54 minutes. 0.6, 0.2 and none above routed globally without
# overflow after 50 rounds on the same placement.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.6
set metal3_adjustment 0.2
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4-Metal5 0.0

# An incremental route prints no congestion table. With -allow_congestion it
# warns (GRT-0115) where overflow remains. It returns 1 when the routes are clean.
proc flow::route_incremental {label} {
    set report $::reports/global_route_congestion_$label.rpt
    file delete $report
    tee -variable log "global_route -end_incremental -allow_congestion -congestion_report_file $report"
    if {[string match "*GRT-0115*" $log] || ([file exists $report] && [file size $report] > 0)} {
        puts "FLOW incremental route after $label repair: congestion, see $report"
        return 0
    }
    puts "FLOW incremental route after $label repair: no overflow"
    return 1
}

# GLOBAL ROUTE
flow::route_full first 50

# REPAIR AT GLOBAL ROUTE
# Placement estimates missed the detours round the memories: on the routed r10
# layout 365 pins broke the slew limit and 229 the capacitance limit at the
# slow corner, and a memory pin register's output carried 642 fF. Design rules,
# setup and hold are repaired here on the router's parasitics, against the
# propagated trees. The scan enable is freed for hold repair as in the tree
# stage, and paths from it belong to shift.
set ::clock_tree_built 1
flow::read_constraints func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -global_routing
puts "FLOW before repair at global route"
report_worst_slack -max
report_worst_slack -min
report_tns

# Detailed routes detour further than the router's estimate. With a margin of
# 5%, and nominal wires in the estimate, the routed r16 layout had 263 pins
# over their slew or capacitance limits at the slow corner, on 177 nets, 122 of
# the nets 10% to 50% over, so the limits are taken 20% tight here. The
# margin was not measured again once the estimate took the slow corner's 12%
# and Metal5 at its extracted capacitance.
set limit_margin 20
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin 0.03
detailed_placement

# The repaired nets are routed again in full: incremental routes of these
# changes left overflow (GRT-0115, GRT-0116) on two placements. A full route
# moves some critical nets, which cost 0.66 ns of setup on one, so setup is
# repaired once more and only those changes are routed incrementally. After
# 50 rounds one such route still left one Metal3 track over, so these take 100.
flow::route_full repaired 100
estimate_parasitics -global_routing
puts "FLOW after the first repair at global route"
report_worst_slack -max
report_worst_slack -min
# Hold buffers come after the design repair. On r16, 16 delay cells from hold
# repair drove nets of up to 500 um on their own and ended over the slew limit
# after routing, 12 of them by more than 10% and two by more than twice, so
# the design is repaired once more on the new routes.
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
global_route -start_incremental
detailed_placement
if {![flow::route_incremental setup]} {
    flow::route_full final 100
}
check_placement -verbose

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
puts "FLOW after repair at global route"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_guides $build/groute.guide
flow::report_cells "global route"
flow::save groute
