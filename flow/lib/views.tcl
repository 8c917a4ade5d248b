source $::env(FLOW_SETUP)

set top $::env(FLOW_TOP)
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_VIEW_MODE)
set views $build/views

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
# mode's constraints are read without it.
set file [open $::env(FLOW_SDC_$mode)]
set lines [lmap line [split [read $file] \n] {expr {[regexp {^\s*set_driving_cell\s} $line] ? "" : $line}}]
close $file
set sdc $views/${top}_${mode}_${corner}_views.sdc
set file [open $sdc w]
puts $file [join $lines \n]
close $file
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]


# The constraints run at the global level and set variables of their own (name,
# in shift), so the paths below are formed again from the environment.
set views $::env(FLOW_BUILD)/views
set top $::env(FLOW_TOP)
set corner $::env(FLOW_CORNER)
set model ${top}_$::env(FLOW_VIEW_MODE)_$corner
file delete $views/${model}_views.sdc

# PARASITICS
# The corner's own extraction, written by view_parasitics.tcl.
read_spef $views/${top}_$corner.spef

# TIMING MODEL
write_timing_model -library_name $model -cell_name $top $views/$model.lib
puts "FLOW views: $views/$model.lib"
