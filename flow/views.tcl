# Constraints of one mode

set build $::env(BUILD_DIR)
set mode $::env(VIEW_MODE)
set_thread_count $::env(NUM_CORES)

# Load the slow corner and the final parasitics
# The port budgets refer to a register near the mean clock arrival, which at_mean_arrival picks
# from the propagated tree, so the session times the extracted database as sign-off does. Each
# mode has a session of its own, so that no constraint of another mode is left in its SDC.
read_db $build/final/carluke_cps.odb
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_spef $build/final/carluke_cps.spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc

write_sdc -no_timestamp $build/final/carluke_cps_$mode.sdc
puts "views: $build/final/carluke_cps_$mode.sdc"
