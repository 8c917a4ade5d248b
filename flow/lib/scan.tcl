source $::env(FLOW_LIB)/flow.tcl

flow::load floorplan
set block [ord::get_db_block]

# SCAN FLOPS
# Flops are swapped before the grid exists, because scan_replace fails once it does.
scan_replace
set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lappend scan_flops $inst
    }
}
puts "FLOW scan flops: [llength $scan_flops]"
if {![llength $scan_flops]} {
    error "scan_replace swapped no flop"
}

# SCAN ENABLE
# Every scan flop takes the enable now, so placement sees its load. The scan
# inputs stay open until the chains are stitched by location after placement.
set enable [[$block findBTerm scan_en] getNet]
set connected 0
foreach inst $scan_flops {
    [$inst findITerm SCE] connect $enable
    incr connected
}
puts "FLOW scan enable pins connected: $connected"

flow::report_cells scan
flow::save scan
