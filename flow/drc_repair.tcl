# Reroute of signal wires too close to the supply grid

set build $::env(BUILD_DIR)
set out $build/drc_repair
file mkdir $out
set_thread_count $::env(ROUTE_THREADS)

read_db $build/eco_swap/carluke_cps.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_DIR)/flow/layers.tcl

# Blockage margin around each marker, in um
set margin 0.1

# Markers of the router's check, as lists of type, layer, box in dbu and source names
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
    # Every marker in the file must have been read
    set listed [regexp -all {violation type:} $text]
    if {$listed != [llength $markers]} {
        error "drc_repair: read [llength $markers] of the $listed markers in $file"
    }
    return $markers
}

# Markers between a supply net and a signal net, as pairs of marker and signal net
proc supply_markers {block markers} {
    set found {}
    foreach marker $markers {
        set supply 0
        set signals {}
        foreach name [lindex $marker 6] {
            if {![string match net:* $name]} {
                continue
            }
            # The report keeps the database's escapes in hierarchical names, and adds them to
            # flat names with brackets
            set net [$block findNet [string range $name 4 end]]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
            }
            if {$net eq "NULL"} {
                error "drc_repair: marker source $name is not a net"
            }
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
    drt::check_drc -output_file $::env(BUILD_DIR)/drc_repair/markers_before.rpt
}
proc check_die_after {} {
    drt::check_drc -output_file $::env(BUILD_DIR)/drc_repair/markers_after.rpt
}

# Check the whole die
# The router closed the ECO's route with 0 violations in the release run of a0131a0, yet its own
# check of the finished database marked a signal wire ending 12 nm from the M4 landing of a VSS via
# stack, which sign-off then failed. Only markers between a supply and a signal net are taken; the
# markers between signal nets, about 1,400, are left to the router, which closed with none.
tee -file $out/check_before.log check_die
set markers [read_markers $out/markers_before.rpt $dbu]
set found [supply_markers $block $markers]
puts "drc_repair: [llength $markers] markers of the router's check, [llength $found] between a supply and a signal net"
set channel [open $out/repairs.txt w]
foreach pair $found {
    lassign $pair marker net
    lassign $marker type layer x1 y1 x2 y2 names
    puts $channel [format "%s %s %.3f %.3f %.3f %.3f %s" $type $layer [expr {$x1 / double($dbu)}] \
        [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] [$net getName]]
}
close $channel

if {[llength $found] > 0} {
    # Block the marker's layer around each spot and clear the signal nets' wires
    # Without the blockage the router may lay the same wire end again, as its rules do not see
    # the spacing.
    set bloat [expr {round($margin * $dbu)}]
    set obstructions {}
    set nets {}
    foreach pair $found {
        lassign $pair marker net
        lassign $marker type layer x1 y1 x2 y2 names
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
            error "drc_repair: marker on $layer, which is not a routing layer"
        }
        lappend obstructions [odb::dbObstruction_create $block $tech_layer \
            [expr {$x1 - $bloat}] [expr {$y1 - $bloat}] [expr {$x2 + $bloat}] [expr {$y2 + $bloat}]]
        if {[lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
    foreach net $nets {
        if {[llength [$net getGuides]] == 0} {
            error "drc_repair: [$net getName] has no guides to route on"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "drc_repair: wires of [llength $nets] nets cleared: [join [lmap net $nets {$net getName}] {, }]"

    # Route them again in detail
    proc route_repairs {} {
        detailed_route -output_drc $::env(BUILD_DIR)/drc_repair/route_drc.rpt -verbose 1
    }
    tee -file $out/route.log route_repairs

    # Lift the blockages
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
}

# Every signal net keeps its wires
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
        && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    error "drc_repair: [llength $unrouted] nets without wires, for example [lrange $unrouted 0 4]"
}

# Check the whole die again
if {[llength $found] > 0} {
    tee -file $out/check_after.log check_die_after
    set after [read_markers $out/markers_after.rpt $dbu]
    set again [supply_markers $block $after]
    puts "drc_repair: after the reroute, [llength $after] markers of the router's check, [llength $again] between a supply and a signal net"
    if {[llength $again] > 0} {
        foreach pair $again {
            lassign $pair marker net
            lassign $marker type layer x1 y1 x2 y2 names
            puts [format "drc_repair: left %s on %s at (%.3f, %.3f) um, %s" $type $layer \
                [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [$net getName]]
        }
        error "drc_repair: [llength $again] markers between a supply and a signal net left after the reroute"
    }
}
puts "drc_repair: [llength $found] markers between a supply and a signal net repaired, none left"

# Supplies of the filler and routed cells
global_connect
check_placement -verbose

write_db $out/carluke_cps.odb
