# Timing in one mode and corner

set build $::env(BUILD_DIR)
set mode $::env(TIMING_MODE)
set stage $::env(TIMING_STAGE)
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "slow"}]
set_thread_count $::env(NUM_CORES)

# Load the stage at one corner
read_db $build/$stage/carluke_cps.odb
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libraries {
    read_liberty $lib
}
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
source $::env(SET_RC_TCL)
source $::env(PROJECT_DIR)/flow/rc.tcl

# Estimate the wires, or read the extracted ones
# Before routing, clock wires are estimated on M5 as in the tree stage.
if {[file exists $build/$stage/carluke_cps.spef]} {
    read_spef $build/$stage/carluke_cps.spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Write the report
set report $build/$stage/timing_${mode}_$corner.rpt
set check [expr {$corner eq "slow" ? "max" : "min"}]
puts "timing: $mode at $corner into $report"
set worst [sta::worst_slack_cmd $check]
set total [sta::total_negative_slack_cmd $check]
puts [format "timing: %s %s %s WNS %.1f ps TNS %.1f ps" $mode $corner \
    [expr {$check eq "max" ? "setup" : "hold"}] [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
report_checks -path_delay $check -group_path_count 20 -format end > $report
report_checks -path_delay $check -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
