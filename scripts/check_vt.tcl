# Threshold voltage mix

set failures 0
proc judge {name passed detail} {
    puts [format "check_vt: %-12s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
    if {!$passed} {
        incr ::failures
    }
}
proc stop {reason} {
    puts "check_vt: FAIL  $reason"
    exit 1
}

# Load the database
if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
    stop "CHECK_ODB does not name a readable database"
}
puts "check_vt: reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Sort the logic cells by flavour
# Taps, fillers and decaps carry no logic, so they would only dilute the SLVT share.
set flavours {SL SLVT L LVT R RVT}
set count [dict create SLVT 0 LVT 0 RVT 0]
set area [dict create SLVT 0.0 LVT 0.0 RVT 0.0]
set unknown {}
set skipped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] ||
        [string match DECAP* $name]} {
        incr skipped
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
        lappend unknown $name
        continue
    }
    set flavour [dict get $flavours $suffix]
    dict incr count $flavour
    dict set area $flavour [expr {[dict get $area $flavour] + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}
set cells [tcl::mathop::+ {*}[dict values $count]]
set total_area [tcl::mathop::+ {*}[dict values $area]]
puts "check_vt: $cells logic cells, $skipped macros and physical cells left out"

# Print the mix
if {$cells == 0 || $total_area <= 0} {
    stop "no logic cells found"
}
foreach flavour {SLVT LVT RVT} {
    puts [format "check_vt: %-4s %6d cells %5.1f%%  %9.1f um2 %5.1f%% of the area" $flavour \
        [dict get $count $flavour] [expr {100.0 * [dict get $count $flavour] / $cells}] \
        [dict get $area $flavour] [expr {100.0 * [dict get $area $flavour] / $total_area}]]
}

# Judge the SLVT share
set slvt_limit 32.0
set slvt_share [expr {100.0 * [dict get $count SLVT] / $cells}]
judge masters [expr {![llength $unknown]}] \
    "[llength $unknown] cells of no known flavour [lrange [lsort -unique $unknown] 0 3]"
judge slvt-share [expr {$slvt_share <= $slvt_limit}] \
    [format "%.1f%% of %d cells are SLVT (at most %.0f%%)" $slvt_share $cells $slvt_limit]

if {$failures} {
    puts "check_vt: $failures checks failed"
    exit 1
}
puts "check_vt: all checks passed"
