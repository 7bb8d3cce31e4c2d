# Detailed routing

set build $::env(BUILD_DIR)
set_thread_count $::env(ROUTE_THREADS)

# Load the global routes at both corners
read_db $build/route/carluke_cps_global.odb
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
source $::env(PROJECT_DIR)/flow/rc.tcl
source $::env(PROJECT_DIR)/flow/layers.tcl

# Time the global routes
estimate_parasitics -global_routing
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
puts [format "route: func at global route, setup at SS WNS %.1f ps TNS %.1f ps, hold at FF WNS %.1f ps" \
    $setup $setup_total $hold]
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end

# Stop when timing is far off
# A detailed route takes most of an hour here, so it normally starts only when the setup miss is
# within a tenth of the core period and hold within 20 ps. ROUTE_ANY_TIMING lets a first pass
# through the whole flow route whatever the timing, so that every class of violation is seen.
set setup_floor [expr {-0.1 * 1176}]
set hold_floor -20
if {$setup < $setup_floor || $hold < $hold_floor} {
    set message [format "timing is too far off for detailed routing (setup %.1f ps, hold %.1f ps)" \
        $setup $hold]
    if {!$::env(ROUTE_ANY_TIMING)} {
        error "route: $message"
    }
    puts "route: $message, routed anyway for a first pass"
}

# Repair antennas on the global routes
if {[check_antennas] > 0} {
    repair_antennas -iterations 5
    check_antennas
}

# Route in detail
# ROUTE_END_ITERATION stops the router early on a first pass that does not converge.
set route_options {}
if {$::env(ROUTE_END_ITERATION) > 0} {
    lappend route_options -droute_end_iter $::env(ROUTE_END_ITERATION)
}
detailed_route -output_drc $build/route/drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$route_options
check_antennas -report_file $build/route/antennas.rpt

# Write the routed design before any extraction
write_db $build/route/carluke_cps_routed.odb
write_def $build/route/carluke_cps_routed.def
