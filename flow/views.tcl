# Timing view and constraints of one corner and mode

set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set_thread_count $::env(NUM_CORES)

# Load one corner only
# With several corners loaded, the fast view gets the slow clock-to-output and hides hold misses
# at the top, so each corner has a session of its own. Each mode has one too, so that no
# constraint of another mode is left in its SDC.
read_db $build/final/carluke_cps.odb
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libraries {
    read_liberty $lib
}
read_spef $build/final/carluke_cps.spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc

# Write the mode's constraints
if {$corner eq "slow"} {
    write_sdc -no_timestamp $build/final/carluke_cps_$mode.sdc
    puts "views: $build/final/carluke_cps_$mode.sdc"
}

# Write the Liberty view in func
# The input drivers are taken off first, because the model would count the driver of the clock
# port into every arc.
if {$mode eq "func"} {
    set_drive 0 [all_inputs]
    write_timing_model -library_name carluke_cps_$corner $build/final/carluke_cps_$corner.lib
    puts "views: $build/final/carluke_cps_$corner.lib"
}
