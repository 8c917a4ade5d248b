source $::env(FLOW_SETUP)

set top $::env(FLOW_TOP)
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
set views $build/views
file mkdir $views

read_db $build/final.odb

# EXTRACTION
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
write_spef $views/${top}_$corner.spef.raw

# DATE
# The header's date is blanked, so that two builds of one layout give the same file.
set source [open $views/${top}_$corner.spef.raw]
set target [open $views/${top}_$corner.spef w]
fconfigure $source -translation binary
fconfigure $target -translation binary
set dated 0
while {[gets $source line] >= 0} {
    if {[string match {\*DATE *} $line]} {
        puts $target {*DATE ""}
        set dated 1
        break
    }
    puts $target $line
}
if {!$dated} {
    error "no *DATE line in the header of $views/${top}_$corner.spef.raw"
}
fcopy $source $target
close $source
close $target
file delete $views/${top}_$corner.spef.raw
puts "FLOW views parasitics $corner: $views/${top}_$corner.spef"
