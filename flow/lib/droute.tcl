# DETAILED ROUTE WITH RIP-UP ROUNDS
# r26's first detailed route fell to 17 violations in 14 passes and then held
# three Metal5 shorts from the 36th pass to the 53rd, with passes of up to 25
# minutes on one thread, until the session stopped. Passes beyond the first
# route_passes only search around the same few markers, so the router stops
# there; the signal nets that the remaining markers name then lose their
# wires and are routed again from their guides, at most ripup_rounds times.
# On r24 every detailed route reached zero within 14 passes, so the cap does
# not change a route that converges.
set route_passes 20
set ripup_rounds 3

# Reads a detailed route's marker file and returns the number of markers and
# the signal nets that they name. A missing file or a marker whose place
# cannot be read is an error, never zero.
proc route_markers {report} {
    if {![file exists $report]} {
        error "detailed routing wrote no marker file $report"
    }
    set file [open $report]
    set text [read $file]
    close $file
    set count [regexp -all -line {^violation type:} $text]
    set placed [regexp -all -line {bbox = .* on Layer } $text]
    if {$placed != $count} {
        error "$report: $count markers but $placed with a place"
    }
    set block [ord::get_db_block]
    set nets {}
    foreach {- list} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach source [regexp -all -inline {\S+} $list] {
            if {![string match net:* $source]} {
                continue
            }
            set net [$block findNet [string range $source 4 end]]
            if {$net eq "NULL"} {
                error "$report names net [string range $source 4 end], which the block does not hold"
            }
            if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
                continue
            }
            dict set nets [$net getName] $net
        }
    }
    return [list $count [dict values $nets]]
}

# Routes the block in detail with the marker file $report and returns the
# number of markers left.
proc detailed_route_clean {report label} {
    detailed_route -output_drc $report -verbose 1 -droute_end_iter $::route_passes
    lassign [route_markers $report] count nets
    for {set round 1} {$count && $round <= $::ripup_rounds} {incr round} {
        puts "FLOW $label: $count markers after detailed routing, [llength $nets] nets routed again (rip-up round $round)"
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route -output_drc $report -verbose 1 -droute_end_iter $::route_passes
        lassign [route_markers $report] count nets
    }
    puts "FLOW $label: $count markers after detailed routing"
    return $count
}
