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
# cell are cleared too and the router runs again, as in flow/eco_route.tcl. If it ends with
# violations, the wires of every net that a marker names, and of the cells that a marker names,
# are cleared and it runs again: with the release wires fixed, the router cannot reach a pin of a
# new cell under a release wire, and in trial eco1-2 it kept 278 such markers through 60
# iterations. Both kinds run up to ECO_ROUTE_ATTEMPTS attempts in all, and every cleared net is
# listed in cleared.txt with its reason.
set unrouted [llength [unrouted_nets $block]]
puts "eco1_route: $unrouted signal and clock nets without wires"
proc route_changes {} {
    detailed_route -output_drc $::env(BUILD_DIR)/$::env(ECO1_ROUTE_STAGE)/drc.rpt -verbose 1
}
proc find_object {block kind name} {
    set object [$block find$kind $name]
    if {$object eq "NULL"} {
        set object [$block find$kind [string map {\\ {}} $name]]
    }
    return $object
}

# The signal and clock nets with wires that the markers of a router report name, directly or by
# a cell
proc marker_nets {block report} {
    set nets {}
    foreach {-> kind name} [regexp -all -inline {(net|inst):(\S+)} $report] {
        if {$kind eq "net"} {
            set net [find_object $block Net $name]
            if {$net eq "NULL"} {
                error "eco1_route: a marker names net $name, which is not in the database"
            }
            lappend nets $net
        } else {
            set instance [find_object $block Inst $name]
            if {$instance eq "NULL"} {
                error "eco1_route: a marker names cell $name, which is not in the database"
            }
            foreach iterm [$instance getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    set names {}
    foreach net [lsort -unique $nets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            lappend names [$net getName]
        }
    }
    return [lsort -unique $names]
}

set cleared {}
set attempt 0
while {$unrouted > 0} {
    incr attempt
    set log $build/$stage/route_attempt_$attempt.log
    if {![catch {tee -file $log route_changes} error]} {
        set report [read [set channel [open $build/$stage/drc.rpt]]][close $channel]
        set violations [regexp -all {violation type:} $report]
        if {$violations == 0 || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
            break
        }
        set names [marker_nets $block $report]
        if {[llength $names] == 0} {
            error "eco1_route: attempt $attempt ended with $violations violations on nets without wires"
        }
        foreach name $names {
            odb::dbWire_destroy [[$block findNet $name] getWire]
            lappend cleared [list $name marker]
        }
        set unrouted [llength [unrouted_nets $block]]
        puts "eco1_route: attempt $attempt ended with $violations violations, wires of [llength $names] nets that its markers name removed"
        continue
    }
    if {![file exists $log]} {
        error "eco1_route: detailed route stopped in attempt $attempt ($error)"
    }
    set text [read [set channel [open $log]]][close $channel]
    if {$attempt >= $::env(ECO_ROUTE_ATTEMPTS) \
        || ![regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $text -> name]} {
        error "eco1_route: detailed route stopped in attempt $attempt ($error)"
    }
    set instance [find_object $block Inst $name]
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
    lappend cleared {*}[lmap name $names {list $name DRT-1231}]
    puts "eco1_route: attempt $attempt stopped with DRT-1231 at [$instance getName], wires of [join $names {, }] removed"
}
set channel [open $build/$stage/cleared.txt w]
puts -nonewline $channel [join [lmap entry $cleared {string cat [join $entry " "] "\n"}] ""]
close $channel

# Report what is left
set left [llength [unrouted_nets $block]]
set report [read [set channel [open $build/$stage/drc.rpt]]][close $channel]
set violations [regexp -all {violation type:} $report]
set for_access [llength [lsearch -all -index 1 $cleared DRT-1231]]
set for_markers [llength [lsearch -all -index 1 $cleared marker]]
puts "eco1_route: $left nets without wires after $attempt attempts, $violations router violations, wires of $for_access nets cleared for DRT-1231 and of $for_markers for markers"
check_antennas -report_file $build/$stage/antennas.rpt
if {$left > 0} {
    error "eco1_route: $left nets left without wires"
}

# Fill and connect the supplies
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose

write_db $build/$stage/carluke_cps.odb
