# Congestion probe: a global route of a placed database, to judge a placement before the tree
#
# CONGESTION_STAGE names the stage (place, scan_stitch, cts). The probe writes nothing back; it
# reports the router's overflow after its first pass and after CONGESTION_ITERATIONS more, and the
# setup slack in func at the slow corner with parasitics from the global routes.

set build $::env(BUILD_DIR)
set stage $::env(CONGESTION_STAGE)
set_thread_count $::env(NUM_CORES)
file mkdir $build/congestion

read_db $build/$stage/carluke_cps.odb
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
if {$stage == "cts"} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
source $::env(PROJECT_DIR)/flow/rc.tcl
source $::env(PROJECT_DIR)/flow/layers.tcl

# Before the tree, the clock nets reach thousands of registers, so nets of that fanout are left out.
set route_options $::env(GLOBAL_ROUTE_ARGS)
if {$stage != "cts"} {
    lappend route_options -skip_large_fanout_nets 200
}
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) -allow_congestion -verbose {*}$route_options \
    -congestion_report_file $build/congestion/$stage.rpt
estimate_parasitics -global_routing
puts [format "congestion: %s, setup in func at SS with global-route parasitics: WNS %.1f ps TNS %.1f ps" \
    $stage [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_checks -path_delay max -group_path_count 3 -format end
