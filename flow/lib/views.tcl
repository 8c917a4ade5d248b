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
set file [open $views/${top}_views_$corner.sdc w]
puts $file [join $lines \n]
close $file
set ::clock_tree_built 1
read_sdc $views/${top}_views_$corner.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The wires are extracted as in the flow's ECO rounds (extract.tcl): cut
# resistances from the kit's layer table, and capacitance 12% over nominal at
# the slow corner and 12% under it at the fast one. The typical corner keeps
# nominal wires.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
array set cap_factor {slow 1.12 typ 1.0 fast 0.88}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
adjust_rc -res_factor 1.0 -cc_factor $cap_factor($corner) -gndc_factor $cap_factor($corner)
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
puts "FLOW views $corner: $views/${top}_$corner.lib, $views/${top}_$corner.spef"
file delete $views/${top}_views_$corner.sdc
