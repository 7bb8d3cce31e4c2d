# Pin list of a database or an abstract
#
# Run: openroad -exit -no_init scripts/pin_list.tcl with PIN_OUT and either PIN_ODB or PIN_LEF set.
# Each signal pin gets one line: edge, place on its edge, name, layer and box in um. Places count
# from north to south on the west and east edges and from west to east on the others, so two lists
# that diff clean hold the same pins in the same order.

set output_file $::env(PIN_OUT)
set shapes {}

# List the signal pins, or with PIN_KIND=supply the supply pins
set kind [expr {[info exists ::env(PIN_KIND)] ? $::env(PIN_KIND) : "signal"}]
if {$kind ni {signal supply}} {
    error "pin_list: PIN_KIND must be signal or supply, not $kind"
}
proc listed {sig_type} {
    expr {($sig_type in {POWER GROUND}) == ($::kind eq "supply")}
}

# Read the pins of an abstract
if {[info exists ::env(PIN_LEF)]} {
    set tech_lef [expr {[info exists ::env(PIN_TECH_LEF)] ? $::env(PIN_TECH_LEF) :
        "$::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef"}]
    read_lef $tech_lef
    read_lef $::env(PIN_LEF)
    set source $::env(PIN_LEF)
    set micron [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
    set master [[ord::get_db] findMaster carluke_cps]
    if {$master eq "NULL"} {
        error "pin_list: no macro carluke_cps in $::env(PIN_LEF)"
    }
    set width [expr {[$master getWidth] / $micron}]
    set height [expr {[$master getHeight] / $micron}]
    foreach mterm [$master getMTerms] {
        if {![listed [$mterm getSigType]]} continue
        foreach pin [$mterm getMPins] {
            foreach box [$pin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
} else {
    # Read the pins of a database
    read_db $::env(PIN_ODB)
    set source $::env(PIN_ODB)
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    if {[$die xMin] != 0 || [$die yMin] != 0} {
        error "pin_list: the die does not start at the origin"
    }
    set width [expr {[$die xMax] / $micron}]
    set height [expr {[$die yMax] / $micron}]
    foreach bterm [$block getBTerms] {
        if {![listed [$bterm getSigType]]} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
if {![llength $shapes]} {
    error "pin_list: no $kind pins in $source"
}

# Write the supply pins in order of net, layer and place
if {$kind eq "supply"} {
    set lines {}
    foreach shape $shapes {
        lassign $shape name layer x1 y1 x2 y2
        lappend lines [format "%s %s %.3f %.3f %.3f %.3f" $name $layer [expr {$x1 / $micron}] \
            [expr {$y1 / $micron}] [expr {$x2 / $micron}] [expr {$y2 / $micron}]]
    }
    set output [open $output_file w]
    puts $output [join [lsort -dictionary $lines] \n]
    close $output
    puts "pin_list: [llength $shapes] supply pin shapes of [file tail $source] -> $output_file"
    exit
}

# Sort the shapes onto edges
# A shape belongs to the die edge nearest its centre. The key orders each edge as the pins run.
foreach edge {west east north south} {
    set on_edge($edge) {}
}
foreach shape $shapes {
    lassign $shape name layer x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0 / $micron}]
    set y [expr {($y1 + $y2) / 2.0 / $micron}]
    set distances [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -real $distances] 0]
    set key [expr {$edge in {west east} ? -$y : $x}]
    lappend on_edge($edge) [list $key $name $layer \
        [format "%.3f %.3f %.3f %.3f" [expr {$x1 / $micron}] [expr {$y1 / $micron}] \
            [expr {$x2 / $micron}] [expr {$y2 / $micron}]]]
}

# Write one line a shape
set output [open $output_file w]
foreach edge {west east north south} {
    set place 0
    foreach entry [lsort -real -index 0 $on_edge($edge)] {
        lassign $entry key name layer box
        incr place
        puts $output "$edge $place $name $layer $box"
    }
    puts "pin_list: $edge edge, $place pins"
}
close $output
puts "pin_list: [llength $shapes] pins of [file tail $source] -> $output_file"
