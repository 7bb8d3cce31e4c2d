# Global routing

set build $::env(BUILD_DIR)
set_thread_count $::env(ROUTE_THREADS)
file mkdir $build/route

# Load the design at both corners
read_db $build/cts/carluke_cps.odb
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

# Keep signals on M2 to M7
# M8 and M9 carry the supply mesh. Clock nets start at M4, the layer the tree was estimated on.
source $::env(PROJECT_DIR)/flow/layers.tcl

# Route globally
# With GRT_RESISTANCE_AWARE the router takes wire resistance into its layer choice, so long critical
# nets go up to M6 and M7. On the placement of run place-2 that took setup at global route from
# -339.1 ps to -241.6 ps and its total from -125.7 ns to -12.7 ns (flow/congestion.tcl).
set route_options {}
if {$::env(GRT_RESISTANCE_AWARE)} {
    lappend route_options -resistance_aware
}

# The router stops with an error when congestion is left after its iterations. The global routes
# are then written for a look at the congestion report, and the stage stops before detailed
# routing.
pin_access
set routed [catch {
    global_route -congestion_iterations 50 -verbose -congestion_report_file $build/route/congestion.rpt \
        {*}$route_options
} message]
write_db $build/route/carluke_cps_global.odb
if {$routed != 0} {
    error "route: global routing overflows, see $build/route/congestion.rpt ($message)"
}
puts "route: global routing finished without overflow"

# Read one mode's constraints
proc load_mode {mode} {
    foreach register [all_registers -cells] {
        if {[string match *bist_select_q* [get_full_name $register]]} {
            unset_case_analysis [get_pins -of_objects $register -filter "direction == output"]
        }
    }
    unset_case_analysis [get_ports scan_en]
    read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics -global_routing
}

# Repair slew and capacitance on the global routes
# The placement estimate put the scan enable net of u_even_list.list_gate at 186 ps, against
# 322 ps on the global routes and 345 ps extracted, so the nets get a second pass here.
set_dont_use $::env(FLOW_DONT_USE)
global_route -start_incremental
foreach mode {func mbist shift} {
    load_mode $mode
    repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
}
detailed_placement

# Reroute the changed nets
# Congestion left by the few hundred changed nets is allowed here and left to the detailed router,
# whose violations the routing check judges.
global_route -end_incremental -allow_congestion -congestion_iterations 50 -verbose
check_placement -verbose
global_connect
write_db $build/route/carluke_cps_global.odb
