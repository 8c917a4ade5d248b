source $::env(FLOW_SETUP)

set build $::env(FLOW_BUILD)
set stage $::env(FLOW_EXTRACT_STAGE)
set_thread_count $route_threads
read_db $build/$stage.odb

# EXTRACTION
# Cut resistances come from the kit's layer table, since the technology LEF
# leaves them at zero. Extraction drops the router's patches from the wires,
# so it runs in a session of its own and the database is not written.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# RC CORNERS
# The rules give nominal wires. The slow corner takes their capacitance 12%
# higher and the fast one 12% lower, as sign-off's maximum and minimum RC do.
# At nominal RC an fft_engine net of 0.33 pF read 0.29 pF and the worst setup
# slack 0.7 ns better.
set cap_factor(slow) 1.12
set cap_factor(fast) 0.88
set applied 1.0
foreach corner $corners {
    set step [expr {$cap_factor($corner) / $applied}]
    adjust_rc -res_factor 1.0 -cc_factor $step -gndc_factor $step
    set applied $cap_factor($corner)
    write_spef $build/reports/${stage}_$corner.spef
}
puts "FLOW extracted $stage at [join $corners {, }]"
