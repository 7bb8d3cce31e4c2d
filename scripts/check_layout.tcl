# Outline, macro and density check

set failures 0
proc judge {name passed detail} {
    puts [format "check_layout: %-14s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
    if {!$passed} {
        incr ::failures
    }
}
proc stop {reason} {
    puts "check_layout: FAIL  $reason"
    exit 1
}

# Read the frozen outline
foreach name {CHECK_DIE_WIDTH CHECK_DIE_HEIGHT CHECK_CORE_MARGIN} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)] || $::env($name) < 0} {
        stop "$name is not set to a size in um"
    }
}
if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
    stop "CHECK_ODB does not name a readable database"
}
puts "check_layout: reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
    expr {$value / $::micron}
}
proc box_text {box} {
    format "(%.3f %.3f) to (%.3f %.3f), %.3f x %.3f um" [um [$box xMin]] [um [$box yMin]] \
        [um [$box xMax]] [um [$box yMax]] [um [expr {[$box xMax] - [$box xMin]}]] \
        [um [expr {[$box yMax] - [$box yMin]}]]
}

# Compare the outline in database units
# Every figure is rounded to the 1 nm grid, so the comparison is exact.
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_layout: die  [box_text $die]"
puts "check_layout: core [box_text $core]"
set width [expr {round($::env(CHECK_DIE_WIDTH) * $micron)}]
set height [expr {round($::env(CHECK_DIE_HEIGHT) * $micron)}]
set margin [expr {round($::env(CHECK_CORE_MARGIN) * $micron)}]
judge die [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die dx] == $width && [$die dy] == $height}] \
    [format "%.3f x %.3f um at the origin (frozen %.3f x %.3f um)" \
        [um [$die dx]] [um [$die dy]] [um $width] [um $height]]
set core_margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
    [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
judge core [expr {[lsort -unique $core_margins] eq $margin}] \
    [format "margins west %.3f south %.3f east %.3f north %.3f um (frozen %.3f um)" \
        {*}[lmap value $core_margins {um $value}] [um $margin]]

# Check the macros
set macros {}
set loose {}
set outside {}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend loose "[$inst getName] [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside "[$inst getName] [box_text $box]"
    }
}
judge macros-fixed [expr {[llength $macros] && ![llength $loose]}] \
    "[llength $macros] macros, [llength $loose] not fixed [lrange $loose 0 3]"
judge macros-inside [expr {[llength $macros] && ![llength $outside]}] \
    "[llength $outside] macros beyond the core [lrange $outside 0 1]"

# Measure the density
# Fillers and decaps only fill the gaps that placement left, so they are not counted.
# Taps are counted, because they hold their sites.
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $macro_area}]
if {$cells == 0 || $free_area <= 0} {
    stop "no standard cells or no free core area found"
}
set density [expr {100.0 * $cell_area / $free_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "check_layout: %d standard cells %.1f um2, macros %.1f um2, core %.1f um2" \
    $cells $cell_area $macro_area $core_area]
puts [format "check_layout: core utilization with macros %.1f%%" $utilization]
set density_limit 70.0
judge density [expr {$density <= $density_limit}] \
    [format "standard cells take %.1f%% of the core outside the macros (at most %.0f%%)" $density $density_limit]

if {$failures} {
    puts "check_layout: $failures checks failed"
    exit 1
}
puts "check_layout: all checks passed"
