# Floorplan check

set failures 0
proc judge {name passed detail} {
    puts [format "check_floorplan: %-12s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
    if {!$passed} {
        incr ::failures
    }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {[$core xMin] / $micron}]
set core_right [expr {[$core xMax] / $micron}]
set core_bottom [expr {[$core yMin] / $micron}]
set core_top [expr {[$core yMax] / $micron}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Utilization
# The placed design may exceed the starting 53% by the repair buffers, up to 5 points.
set target $::env(CHECK_UTILIZATION)
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
judge utilization [expr {$utilization >= $target - 1 && $utilization <= $target + 5}] \
    [format "%.1f%% (allowed %.0f to %.0f%%)" $utilization [expr {$target - 1}] [expr {$target + 5}]]

# Aspect
set aspect [expr {$core_width / $core_height}]
judge aspect [expr {abs($aspect - $::env(CHECK_ASPECT)) <= 0.05}] \
    [format "core %.2f x %.2f um, %.3f (allowed %.2f +/- 0.05)" $core_width $core_height $aspect $::env(CHECK_ASPECT)]

# Collect the banks
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend banks $inst
    }
}
judge banks [expr {[llength $banks] == 16}] "[llength $banks] fakeram_256x64 instances"

# Macro rows and orientation
# A bank's pins lie on its west edge in R0 and its control pins at its top. South banks stand on
# the core's bottom edge as MY or R0, north banks under its top edge as R180 or MX.
set tolerance 0.01
set misplaced {}
set pin_edges {}
foreach inst $banks {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / $micron}]
    set x2 [expr {[$box xMax] / $micron}]
    set y1 [expr {[$box yMin] / $micron}]
    set y2 [expr {[$box yMax] / $micron}]
    set orientation [$inst getOrient]
    if {abs($y1 - $core_bottom) < $tolerance} {
        set allowed {MY R0}
    } elseif {abs($y2 - $core_top) < $tolerance} {
        set allowed {R180 MX}
    } else {
        set allowed {}
    }
    if {$orientation ni $allowed || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend misplaced "[$inst getName] $orientation at [format %.3f,%.3f $x1 $y1]"
    }
    lappend pin_edges [list [expr {$orientation in {R0 MX} ? $x1 : $x2}] \
        [expr {$orientation in {R0 MX} ? "west" : "east"}] [expr {$y1 < $core_bottom + 1}]]
}
judge orientation [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "misplaced: [lrange $misplaced 0 3]" : "8 flush south, 8 flush north, control pins toward the band"}]

# Pockets
# Every east-facing pin edge must face a west-facing one across one pocket in the same row.
set pocket $::env(POCKET_WIDTH_UM)
set unpaired 0
foreach edge $pin_edges {
    lassign $edge x side south
    if {$side ne "east"} continue
    set matched 0
    foreach other $pin_edges {
        lassign $other x_other side_other south_other
        if {$side_other eq "west" && $south_other == $south && abs($x_other - $x - $pocket) < $tolerance} {
            set matched 1
        }
    }
    if {!$matched} {
        incr unpaired
    }
}
judge pockets [expr {$unpaired == 0}] "$unpaired pin edges without a partner $pocket um away"

# Keep-outs
set halo $::env(MACRO_HALO_UM)
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    foreach bank $banks {
        set keep [$bank getBBox]
        if {[$box xMax] > [$keep xMin] - $halo * $micron && [$box xMin] < [$keep xMax] + $halo * $micron &&
            [$box yMax] > [$keep yMin] - $halo * $micron && [$box yMin] < [$keep yMax] + $halo * $micron} {
            lappend intruders [$inst getName]
            break
        }
    }
}
judge keep-outs [expr {![llength $intruders]}] \
    "[llength $intruders] cells within $halo um of a bank [lrange $intruders 0 2]"

# Pin sides
set wrong {}
set counted 0
array set on_edge {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        clk - rst_n - in_* { set wanted west }
        out_* { set wanted east }
        axi_* { set wanted north }
        scan_* { set wanted south }
        default { set wanted none }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            set distances [dict create \
                west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
            set side [lindex [lsort -stride 2 -index 1 -real $distances] 0]
            if {$side ne $wanted} {
                lappend wrong "$name on $side"
            }
            lappend on_edge($side) [list [expr {$side in {west east} ? -$y : $x}] $name]
            incr counted
        }
    }
}
judge pin-sides [expr {$counted > 0 && ![llength $wrong]}] \
    "$counted pin shapes, [llength $wrong] on the wrong edge [lrange $wrong 0 3]"

# Read the specified pin order
# The Pin order table of the interface specification lists every edge as port names, bit ranges
# such as ``in_data[0]`` to ``in_data[79]``, and empty places.
set spec_file $::env(CHECK_SPEC)
if {![file readable $spec_file]} {
    error "check_floorplan: cannot read the specification $spec_file"
}
set handle [open $spec_file r]
set lines [split [read $handle] \n]
close $handle
set rows {}
set start [lsearch -exact $lines "Pin order"]
set table [expr {$start < 0 ? -1 : [lsearch -start $start $lines ".. list-table::*"]}]
if {$table >= 0} {
    foreach line [lrange $lines [expr {$table + 1}] end] {
        if {[regexp {^\S} $line]} break
        if {[regexp {^   \* - (.*)$} $line -> cell]} {
            lappend rows [list $cell]
        } elseif {[regexp {^     - (.*)$} $line -> cell] && [llength $rows]} {
            lset rows end [concat [lindex $rows end] [list $cell]]
        } elseif {[regexp {^       +(\S.*)$} $line -> more] && [llength $rows]} {
            lset rows end end "[lindex $rows end end] $more"
        }
    }
}
array set specified {}
set unread {}
foreach row [lrange $rows 1 end] {
    lassign $row heading pins
    set edge [lindex [split $heading ,] 0]
    set specified($edge) {}
    foreach item [split $pins ,] {
        set item [string trim $item]
        if {$item eq "an empty place"} {
            lappend specified($edge) (empty)
        } elseif {[regexp {^``(\w+)\[(\d+)\]`` to ``(\w+)\[(\d+)\]``$} $item -> bus first bus_again last] &&
                  $bus eq $bus_again && $first <= $last} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend specified($edge) "$bus\[$bit\]"
            }
        } elseif {[regexp {^``([^`]+)``$} $item -> name]} {
            lappend specified($edge) $name
        } else {
            lappend unread "$edge: $item"
        }
    }
}
judge pin-table [expr {[lsort [array names specified]] eq "east north south west" && ![llength $unread]}] \
    "edges [lsort [array names specified]] read from Pin order in [file tail $spec_file] [lrange $unread 0 2]"

# Compare each edge with the specification
# A gap of more than one pitch between neighbouring pins is read as empty places. The pitch is the
# median gap of the edge, because place_pin snaps every pin to a track.
foreach edge {west east north south} {
    set sorted [lsort -real -index 0 $on_edge($edge)]
    set gaps {}
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        lappend gaps [expr {[lindex $sorted $i 0] - [lindex $sorted [expr {$i - 1}] 0]}]
    }
    set pitch [expr {[llength $gaps] ? [lindex [lsort -real $gaps] [expr {[llength $gaps] / 2}]] : 1}]
    set placed_order {}
    foreach entry $sorted gap [concat 0 $gaps] {
        for {set empty 1} {$empty < round($gap / $pitch)} {incr empty} {
            lappend placed_order (empty)
        }
        lappend placed_order [lindex $entry 1]
    }
    set wanted_order [expr {[info exists specified($edge)] ? $specified($edge) : ""}]
    set i 0
    while {$i < [llength $placed_order] && [lindex $placed_order $i] eq [lindex $wanted_order $i]} {
        incr i
    }
    set matched [expr {[llength $sorted] > 0 && $i == [llength $placed_order] && $i == [llength $wanted_order]}]
    set empties [llength [lsearch -all -exact $placed_order (empty)]]
    if {$matched} {
        set detail "[llength $sorted] pins and $empties empty [expr {$empties == 1 ? "place" : "places"}] in the specified order"
    } else {
        set placed_name [lindex [concat $placed_order nothing] $i]
        set wanted_name [lindex [concat $wanted_order nothing] $i]
        set detail "place [expr {$i + 1}] holds $placed_name, specified $wanted_name"
    }
    judge pin-order $matched "$edge: $detail"
}

# Routing layers
# Signals may use M1 to M7. Supply wires lie on M1, M2, M8 and M9. On M3 to M7 a supply net
# may only have the landing pads of its via stacks, none longer than 2 um.
set settings_ok [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}]
judge signal-layers $settings_ok "flow routes $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set stray {}
set supply_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                set long [expr {max([$box getDX], [$box getDY]) / $micron}]
                if {$layer ni {M1 M2 M8 M9} && $long > 2.0} {
                    lappend stray "[$net getName] $layer"
                }
            }
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    lappend supply_pins [[$box getTechLayer] getName]
                }
            }
        }
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {$level > 7} {
                    lappend stray "[$bterm getName] pin on [[$box getTechLayer] getName]"
                }
            }
        }
    }
}
set supply_layers [lsort -unique $supply_pins]
judge power-layers [expr {![llength $stray] && $supply_layers eq "M9"}] \
    "supply pins on [join $supply_layers {, }], [llength $stray] shapes off their layers [lrange $stray 0 2]"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
