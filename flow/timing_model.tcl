# Timing model of one corner

set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(NUM_CORES)

# Take the clock ports' drivers out of the func constraints
# write_timing_model would count the driving cell of a clock port into every arc, and a driving
# cell cannot be removed once read, so the session reads a copy of the written func SDC without
# those lines. The data inputs keep their BUFx2 drivers.
set source [open $build/final/carluke_cps_func.sdc]
set lines [split [read $source] "\n"]
close $source
set clock_ports {}
foreach line $lines {
    if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
        lappend clock_ports $port
    }
}
set kept {}
set dropped {}
foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
        lappend dropped $port
        continue
    }
    lappend kept $line
}
if {[llength $clock_ports] == 0 || [lsort $dropped] ne [lsort $clock_ports]} {
    error "timing_model: clock ports {$clock_ports}, drivers dropped on {$dropped}"
}
file mkdir $build/final/timing_model
set model_sdc $build/final/timing_model/carluke_cps_func_$corner.sdc
set target [open $model_sdc w]
puts -nonewline $target [join $kept "\n"]
close $target
puts "timing_model: $model_sdc without the drivers of $clock_ports"

# Load one corner only
# With several corners loaded, the fast view gets the slow clock-to-output and hides hold misses
# at the top.
read_db $build/final/carluke_cps.odb
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libraries {
    read_liberty $lib
}
puts "timing_model: [llength $libraries] libraries of the $corner corner"
read_spef $build/final/carluke_cps.spef
read_sdc $model_sdc

write_timing_model -library_name carluke_cps_$corner $build/final/carluke_cps_$corner.lib
puts "timing_model: $build/final/carluke_cps_$corner.lib"
