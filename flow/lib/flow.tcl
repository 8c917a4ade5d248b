source $::env(FLOW_SETUP)

set top $::env(FLOW_TOP)
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

set_thread_count $flow_threads

namespace eval flow {}

# KIT AND DESIGN
proc flow::read_kit {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::macro_masters {
        read_lef $::sram_dir/lef/$master.lef
    }
    read_libraries
}

# Every stage times both corners, so the slow and the fast views are both loaded.
proc flow::read_libraries {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib $::corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

proc flow::load {stage} {
    read_libraries
    read_db $::build/$stage.odb
    set_dont_use $::dont_use_cells
    source $::platform_dir/setRC.tcl
    flow::set_estimate_rc
}

# Routing layers take the block's own table at each corner, vias the kit's.
proc flow::set_estimate_rc {} {
    foreach corner $::corners {
        foreach {layer resistance capacitance} $::estimate_layer_rc {
            set scaled [expr {$capacitance * $::estimate_cap_factor($corner)}]
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $scaled
        }
    }
}

# Cells added since the grid was built join the supplies before each save.
proc flow::save {stage} {
    if {[llength [[ord::get_db_block] getGlobalConnects]]} {
        global_connect
        flow::check_supplies
    }
    write_db $::build/$stage.odb
    puts "FLOW saved $stage"
}

# CONSTRAINTS
# A constraint that matches nothing is an error here, not a warning.
proc flow::read_constraints {mode} {
    tee -variable log -quiet "read_sdc $::env(FLOW_SDC_$mode)"
    puts -nonewline $log
    set misses [regexp -all -inline -line {^\[WARNING STA-.*$} $log]
    if {[llength $misses]} {
        error "the $mode constraints name objects that do not exist:\n[join $misses \n]"
    }
}

# QUERIES
# Every object the flow places is found by query, counted, and must exist.
proc flow::insts_of_master {masters} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            lappend found $inst
        }
    }
    puts "FLOW query master [join $masters ,]: [llength $found] instances"
    if {![llength $found]} {
        error "no instance of [join $masters ,]"
    }
    return $found
}

# Flattened names keep the escapes of their brackets, which patterns ignore.
proc flow::plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc flow::insts_matching {label pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp -- $pattern [flow::plain_name $inst]]} {
            lappend found $inst
        }
    }
    puts "FLOW query $label ($pattern): [llength $found] instances"
    if {![llength $found]} {
        error "no instance matches $pattern"
    }
    return $found
}

proc flow::ports_matching {label patterns} {
    set found {}
    foreach pattern $patterns {
        set names {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
        if {![llength $names]} {
            error "port pattern $pattern of $label matches nothing"
        }
        lappend found {*}[lsort -dictionary $names]
    }
    puts "FLOW query ports $label: [llength $found]"
    return $found
}

# UNITS
proc flow::dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc flow::um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc flow::dbu_box {box} {
    return [lmap value $box {flow::dbu $value}]
}

# CHECKS
proc flow::check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    puts "FLOW unconnected supply pins: $open"
    if {$open} {
        error "$open supply pins are not connected"
    }
}

proc flow::report_cells {label} {
    set cells 0
    set buffers 0
    set ties 0
    set area 0.0
    set buffer_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set size [expr {[flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
        incr cells
        set area [expr {$area + $size}]
        if {[regexp {^sg13g2_buf_} [$master getName]]} {
            incr buffers
            set buffer_area [expr {$buffer_area + $size}]
        } elseif {[regexp {^sg13g2_tie} [$master getName]]} {
            incr ties
        }
    }
    puts [format "FLOW cells %s: %d, %d without buffers and ties (%d buffers, %d ties), area %.0f um2, %.0f without buffers" \
        $label $cells [expr {$cells - $buffers - $ties}] $buffers $ties $area [expr {$area - $buffer_area}]]
}
