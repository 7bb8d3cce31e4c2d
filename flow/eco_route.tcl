# Routing of the timing ECO

set build $::env(BUILD_DIR)
set_thread_count $::env(ROUTE_THREADS)

read_db $build/eco/carluke_cps_repaired.odb
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/layers.tcl

# Find the signal nets without wires
proc unrouted_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
            && [$net getWire] eq "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Clear every signal and clock wire
# Routing only the changed nets did not converge in run eco-3: the detailed router held 602
# violations from its sixth iteration to its 64th, shorts and end-of-line spacing between new
# wires and untouched ones. Every net keeps its guides, so the router starts over on them, as the
# route stage does, and the global routes of the ECO change only the nets that it touched.
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "eco_route: wires of $cleared signal and clock nets cleared"

# Route again
# The router can stop with DRT-1231 on a pin without access point (run eco-2, on a net that the
# repair did not touch). Every net of that pin's cell then loses the wires of the attempt and the
# router runs again, up to ECO_ROUTE_ATTEMPTS times.
set unrouted [llength [unrouted_nets $block]]
puts "eco_route: $unrouted signal nets without wires"
proc route_changes {} {
    detailed_route -output_drc $::env(BUILD_DIR)/eco/drc.rpt -verbose 1
}
set attempt 0
while {$unrouted > 0} {
    incr attempt
    set log $build/eco/route_attempt_$attempt.log
    if {![catch {tee -file $log route_changes} error]} {
        break
    }
    if {![file exists $log]} {
        error "eco_route: detailed route stopped in attempt $attempt ($error)"
    }
    set text [read [set channel [open $log]]][close $channel]
    if {$attempt >= $::env(ECO_ROUTE_ATTEMPTS) \
        || ![regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $text -> name]} {
        error "eco_route: detailed route stopped in attempt $attempt ($error)"
    }
    set instance [$block findInst $name]
    if {$instance eq "NULL"} {
        set instance [$block findInst [string map {\\ {}} $name]]
    }
    if {$instance eq "NULL"} {
        error "eco_route: DRT-1231 names $name, which is not an instance"
    }
    set cleared {}
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend cleared [$net getName]
        }
    }
    if {[llength $cleared] == 0} {
        error "eco_route: DRT-1231 at [$instance getName], whose nets have no wires to clear"
    }
    puts "eco_route: attempt $attempt stopped with DRT-1231 at [$instance getName], wires of [join $cleared {, }] removed"
}
puts "eco_route: [llength [unrouted_nets $block]] signal nets without wires after $attempt attempts"
set report [read [set channel [open $build/eco/drc.rpt]]][close $channel]
puts "eco_route: [regexp -all {violation type:} $report] router violations left"

# Fill and connect the supplies
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose

write_db $build/eco/carluke_cps.odb
write_def $build/eco/carluke_cps.def
