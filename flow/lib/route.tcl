source $::env(FLOW_LIB)/flow.tcl
source $::env(FLOW_LIB)/droute.tcl
set_thread_count $route_threads

flow::load hold_groute
read_guides $build/hold_groute.guide

# DETAILED ROUTE
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route_clean $reports/route_drc.rpt "detailed route"

# ANTENNAS
# Diodes go in while the rows are still free of fill, and each round routes the
# changed nets again. On r10, routed without this loop, 54 nets broke a rule.
for {set round 1} {$round <= 3} {incr round} {
    set nets [check_antennas]
    if {![string is integer -strict $nets]} {
        error "check_antennas returned no count: $nets"
    }
    puts "FLOW antenna round $round: $nets nets"
    if {!$nets} {
        break
    }
    repair_antennas sg13g2_antennanp -ratio_margin 10
    check_placement -verbose
    detailed_route_clean $reports/route_drc.rpt "antenna round $round"
}
check_antennas -report_file $reports/antennas.txt

# FILL
# Plain fill cells only, because decap cells break M1.b next to some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# ROUTED DATABASE
global_connect
flow::check_supplies
flow::report_cells route
flow::save route

set file [open $build/route.lefs w]
puts $file $tech_lef
puts $file $cell_lef
foreach master $macro_masters {
    puts $file $sram_dir/lef/$master.lef
}
close $file
