source $::env(FLOW_LIB)/flow.tcl

flow::load groute
read_guides $build/groute.guide

# DETAILED ROUTE
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antennas.txt

# FINAL VIEWS
# The database and the DEF are written before any extraction, which drops the router's patches.
global_connect
flow::check_supplies
flow::report_cells final
flow::save final
write_def $build/final.def
write_verilog $build/final.v

set file [open $build/final.lefs w]
puts $file $tech_lef
puts $file $cell_lef
foreach master $macro_masters {
    puts $file $sram_dir/lef/$master.lef
}
close $file
