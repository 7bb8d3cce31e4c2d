# SRAM bank windows

read_db $::env(BANK_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set margin 1.0

# Collect the banks by number
set lines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    if {![regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        error "bank_windows: no bank number in [$inst getName]"
    }
    set box [$inst getBBox]
    lappend lines [list $bank [format "bank%d %.3f %.3f %.3f %.3f" $bank \
        [expr {[$box xMin] / $micron - $margin}] [expr {[$box yMin] / $micron - $margin}] \
        [expr {[$box xMax] / $micron + $margin}] [expr {[$box yMax] / $micron + $margin}]]]
}
set banks [lsort -unique [lmap line $lines {lindex $line 0}]]
if {[llength $lines] != 16 || [llength $banks] != 16} {
    error "bank_windows: [llength $lines] fakeram_256x64 instances with [llength $banks] bank numbers, expected 16"
}

# Write one window per bank
set output [open $::env(BANK_WINDOWS) w]
foreach line [lsort -integer -index 0 $lines] {
    puts $output [lindex $line 1]
}
close $output
puts "bank_windows: 16 banks, outlines grown by $margin um -> $::env(BANK_WINDOWS)"
