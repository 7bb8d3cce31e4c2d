# Detailed route of the ECO's new and changed nets

set build $::env(BUILD_DIR)
set stage $::env(ECO1_ROUTE_STAGE)
set_thread_count $::env(ROUTE_THREADS)
file mkdir $build/$stage

read_db $build/$::env(ECO1_ROUTE_FROM).odb
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/layers.tcl

proc unrouted_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
            && [$net getWire] eq "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Route the nets without wires
# The release wires stay, and the router lays only the nets that the patch or the repair
# cleared. If it stops with DRT-1231 on a pin without access point, the wires of that pin's
# cell are cleared too and the router runs again, as in flow/eco_route.tcl. Every such net is
# listed in cleared.txt.
set unrouted [llength [unrouted_nets $block]]
puts "eco1_route: $unrouted signal and clock nets without wires"
proc route_changes {} {
    detailed_route -output_drc $::env(BUILD_DIR)/$::env(ECO1_ROUTE_STAGE)/drc.rpt -verbose 1
}
set cleared {}
set attempt 0
while {$unrouted > 0} {
    incr attempt
    set log $build/$stage/route_attempt_$attempt.log
    if {![catch {tee -file $log route_changes} error]} {
        break
    }
    if {![file exists $log]} {
        error "eco1_route: detailed route stopped in attempt $attempt ($error)"
    }
    set text [read [set channel [open $log]]][close $channel]
    if {$attempt >= $::env(ECO_ROUTE_ATTEMPTS) \
        || ![regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $text -> name]} {
        error "eco1_route: detailed route stopped in attempt $attempt ($error)"
    }
    set instance [$block findInst $name]
    if {$instance eq "NULL"} {
        set instance [$block findInst [string map {\\ {}} $name]]
    }
    if {$instance eq "NULL"} {
        error "eco1_route: DRT-1231 names $name, which is not an instance"
    }
    set names {}
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend names [$net getName]
        }
    }
    if {[llength $names] == 0} {
        error "eco1_route: DRT-1231 at [$instance getName], whose nets have no wires to clear"
    }
    lappend cleared {*}$names
    puts "eco1_route: attempt $attempt stopped with DRT-1231 at [$instance getName], wires of [join $names {, }] removed"
}
set channel [open $build/$stage/cleared.txt w]
puts -nonewline $channel [join [lmap name $cleared {string cat $name "\n"}] ""]
close $channel

# Report what is left
set left [llength [unrouted_nets $block]]
set report [read [set channel [open $build/$stage/drc.rpt]]][close $channel]
set violations [regexp -all {violation type:} $report]
puts "eco1_route: $left nets without wires after $attempt attempts, $violations router violations, [llength $cleared] release nets cleared for DRT-1231"
check_antennas -report_file $build/$stage/antennas.rpt
if {$left > 0} {
    error "eco1_route: $left nets left without wires"
}

# Fill and connect the supplies
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose

write_db $build/$stage/carluke_cps.odb
