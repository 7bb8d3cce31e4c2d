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

# Time the collar select paths
# In mbist each bist_select_q reaches the 74 inputs of its SRAM through the collar muxes. The
# report stops if any of the 1,184 is not timed through its select.
if {$mode eq "mbist"} {
    set selects {}
    foreach register [all_registers -cells] {
        if {[string match *bist_select_q* [get_full_name $register]]} {
            lappend selects [get_pins -of_objects $register -filter "direction == output"]
        }
    }
    if {[llength $selects] != 16} {
        error "timing: [llength $selects] collar select flops, not 16"
    }
    set paths [find_timing_paths -through $selects -path_delay $check -group_path_count 5000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    set sram_pins 0
    set worst ""
    foreach path $paths {
        set endpoint [get_property $path endpoint]
        set cell [get_cells -of_objects $endpoint]
        if {[get_property $cell ref_name] ne "fakeram_256x64"} {
            continue
        }
        incr sram_pins
        # The property is given in the library's unit, ps.
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$sram_pins != 1184} {
        error "timing: $sram_pins SRAM inputs timed through the collar selects, not 1184"
    }
    puts [format "timing: %s %s collar select %s WNS %.1f ps over %d SRAM inputs" $mode $corner \
        [expr {$check eq "max" ? "setup" : "hold"}] $worst $sram_pins]
    report_checks -through $selects -path_delay $check -group_path_count 3 -fields {slew cap fanout} \
        -digits 1 >> $report
}
