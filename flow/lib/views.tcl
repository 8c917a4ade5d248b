source $::env(FLOW_SETUP)

set top $::env(FLOW_TOP)
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
set views $build/views
file mkdir $views
set_thread_count 4

# ONE CORNER
# A view written with both corners loaded takes the slow clock-to-output at the
# fast corner too, so each corner has a session of its own.
define_corners $corner
foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
}
read_db $build/final.odb
source $platform_dir/setRC.tcl

# CONSTRAINTS
# The driving cell would be counted into every arc of the model, so the
# functional constraints are read without it.
set file [open $::env(FLOW_SDC_func)]
set lines [lmap line [split [read $file] \n] {expr {[regexp {^\s*set_driving_cell\s} $line] ? "" : $line}}]
close $file
set file [open $views/${top}_views.sdc w]
puts $file [join $lines \n]
close $file
set ::clock_tree_built 1
read_sdc $views/${top}_views.sdc
set_propagated_clock [all_clocks]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
puts "FLOW views $corner: $views/${top}_$corner.lib, $views/${top}_$corner.spef"
file delete $views/${top}_views.sdc
