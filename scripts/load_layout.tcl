source flow/grenadine_ftr/setup.tcl

set layout $::env(OWN_LAYOUT)
set mode $::env(OWN_MODE)
set corner $::env(OWN_CORNER)
set reports $::env(OWN_REPORTS)
file mkdir $reports

if {![file exists $layout]} {
    error "no layout at $layout"
}
if {$corner ni {slow fast}} {
    error "corner $corner is neither slow nor fast"
}
set sdc constraints/$mode.sdc
if {[info exists ::env(OWN_SDC)]} {
    set sdc $::env(OWN_SDC)
}
if {![file exists $sdc]} {
    error "no constraints for mode $mode at $sdc"
}

# LIBRARIES AND LAYOUT
# One corner a session, as sign-off reads it.
define_corners $corner
foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef $sram_dir/lef/$master.lef
    }
    read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "$layout holds no block"
}
source $platform_dir/setRC.tcl
read_sdc $sdc
set_propagated_clock [all_clocks]

# PARASITICS
# A SPEF from sign-off is taken only when it is newer than the layout. Without
# one, a routed layout is extracted and a placed one is estimated.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# Sign-off names each SPEF after its corner's full name (slow_1p08V_125C.spef).
set spef [lindex [lsort [glob -nocomplain $::env(OWN_SPEF_DIR)/${corner}_*.spef]] 0]
if {$spef ne "" && [file mtime $spef] >= [file mtime $layout]} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    sta::set_path_divider $divider
    read_spef $spef
    set parasitics "read from $spef"
} elseif {$routed} {
    set extracted $reports/extracted_$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $extracted
    read_spef $extracted
    set parasitics "extracted with the platform's rules at nominal RC, no corner scaling"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement, the layout is not routed"
}
puts "parasitics: $parasitics"
