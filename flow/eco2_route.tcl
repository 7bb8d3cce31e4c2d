# ECO 2: reroute of the signal nets that the new grid shapes short or crowd
#
# The router's own check (drt::check_drc) over the whole die finds each place where a signal or
# clock wire of release 1.1 now shorts or stands too close to a shape of the new grid. Only the
# nets that such a marker names lose their wires. The marker's layer is blocked 0.1 um around
# it, as in flow/drc_repair.tcl, and the detailed router lays those nets again on their kept
# guides while every other wire stays. The check then runs again, up to ECO_ROUTE_ATTEMPTS rounds.
# Every cleared net is listed in cleared.txt with the round and the marker that named it. No cell
# is added, removed, moved or resized: the stage stops if the cell count changes, and it places no
# fill.

set build $::env(BUILD_DIR)
set out $build/route
file mkdir $out
set_thread_count $::env(ROUTE_THREADS)

read_db $build/grid/carluke_cps.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_DIR)/flow/layers.tcl

set margin 0.1
set cells_before [llength [$block getInsts]]

# Markers of a router's report, as lists of type, layer, box in dbu and source names
proc read_markers {file dbu} {
    set text [read [set channel [open $file]]][close $channel]
    set markers {}
    foreach {- type sources x1 y1 x2 y2 layer} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $text] {
        set names {}
        foreach source [split [string trim $sources]] {
            if {$source ne ""} {
                lappend names $source
            }
        }
        lappend markers [list [string trim $type] $layer \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] $names]
    }
    set listed [regexp -all {violation type:} $text]
    if {$listed != [llength $markers]} {
        error "eco2_route: read [llength $markers] of the $listed markers in $file"
    }
    return $markers
}

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "eco2_route: marker source net:$name is not a net"
    }
    return $net
}

# Markers between a supply net and a signal or clock net, as pairs of marker and that net
proc supply_markers {block markers} {
    set found {}
    foreach marker $markers {
        set supply 0
        set signals {}
        foreach name [lindex $marker 6] {
            if {![string match net:* $name]} {
                continue
            }
            set net [find_net $block [string range $name 4 end]]
            switch [$net getSigType] {
                POWER - GROUND { set supply 1 }
                SIGNAL - CLOCK { lappend signals $net }
            }
        }
        if {$supply} {
            foreach net $signals {
                lappend found [list $marker $net]
            }
        }
    }
    return $found
}

proc check_die {} {
    drt::check_drc -output_file $::markers_file
}

set cleared {}
set round 0
while 1 {
    incr round
    set ::markers_file $out/markers_$round.rpt
    tee -file $out/check_$round.log check_die
    set markers [read_markers $out/markers_$round.rpt $dbu]
    set found [supply_markers $block $markers]
    puts "eco2_route: round $round, [llength $markers] markers of the router's check,\
        [llength $found] between a supply and a signal net"
    if {[llength $found] == 0} {
        break
    }
    if {$round > $::env(ECO_ROUTE_ATTEMPTS)} {
        foreach pair [lrange $found 0 19] {
            lassign $pair marker net
            lassign $marker type layer x1 y1 x2 y2 names
            puts [format "eco2_route: left %s on %s at (%.3f, %.3f) um, %s" $type $layer \
                [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [$net getName]]
        }
        error "eco2_route: [llength $found] markers between a supply and a signal net left after\
            [expr {$round - 1}] reroutes"
    }

    # Block the marker's layer around each spot and clear the nets' wires
    set bloat [expr {round($margin * $dbu)}]
    set obstructions {}
    set nets {}
    foreach pair $found {
        lassign $pair marker net
        lassign $marker type layer x1 y1 x2 y2 names
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL"} {
            error "eco2_route: marker on unknown layer $layer"
        }
        if {[$tech_layer getType] eq "ROUTING"} {
            lappend obstructions [odb::dbObstruction_create $block $tech_layer \
                [expr {$x1 - $bloat}] [expr {$y1 - $bloat}] [expr {$x2 + $bloat}] [expr {$y2 + $bloat}]]
        }
        if {[lsearch -exact $nets $net] < 0} {
            lappend nets $net
            lappend cleared [format "%d %s %s %s %.3f %.3f" $round [$net getName] [string map {" " _} $type] \
                $layer [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
        }
    }
    foreach net $nets {
        if {[llength [$net getGuides]] == 0} {
            error "eco2_route: [$net getName] has no guides to route on"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco2_route: round $round clears the wires of [llength $nets] nets"

    proc route_round {} {
        detailed_route -output_drc $::env(BUILD_DIR)/route/route_drc.rpt -verbose 1
    }
    tee -file $out/route_$round.log route_round
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
}

set channel [open $out/cleared.txt w]
puts $channel "# round net marker layer x_um y_um"
puts -nonewline $channel [join [lmap line $cleared {string cat $line "\n"}] ""]
close $channel
set names [lsort -unique [lmap line $cleared {lindex $line 1}]]
puts "eco2_route: [llength $names] nets rerouted in [expr {$round - 1}] rounds"

# Every signal net keeps its wires, and no cell changed
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
        && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    error "eco2_route: [llength $unrouted] nets without wires, for example [lrange $unrouted 0 4]"
}
if {[llength [$block getInsts]] != $cells_before} {
    error "eco2_route: [llength [$block getInsts]] cells, not $cells_before"
}
check_antennas -report_file $out/antennas.rpt
check_placement -verbose

write_db $out/carluke_cps.odb
