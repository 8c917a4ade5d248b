source $::env(FLOW_LIB)/flow.tcl

flow::load detail
write_def $build/detail.def

# The picture reads the same LEF views as the flow.
set file [open $build/detail.lefs w]
puts $file $tech_lef
puts $file $cell_lef
foreach master $macro_masters {
    puts $file $sram_dir/lef/$master.lef
}
close $file
