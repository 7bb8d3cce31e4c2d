# Timing repair after the clock trees

set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

# Load the trees at both corners
read_db $build/cts/carluke_cps_tree.odb
set block [ord::get_db_block]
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
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(FLOW_DONT_USE)
set_wire_rc -clock -layer M5

# Read one mode's constraints
# Each mode file sets its own case analysis, so the holds of the previous mode are lifted first.
# Shift paths are repaired in every mode, so scan_en is left free in the flow.
proc load_mode {mode} {
    foreach register [all_registers -cells] {
        if {[string match *bist_select_q* [get_full_name $register]]} {
            unset_case_analysis [get_pins -of_objects $register -filter "direction == output"]
        }
    }
    unset_case_analysis [get_ports scan_en]
    read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
    unset_case_analysis [get_ports scan_en]

    # Lift hold from the lockup latches outside shift
    # A latch passes data only while scan_en is high. With the func and mbist clocks its opening
    # edge, the fall of axi_clk, meets a rise of core_clk, a race that the equal clocks of shift do
    # not have, and repair stalled on it. The exception is the flow's own and no sign-off SDC has it.
    set latches [get_cells -quiet scan_lockup_*]
    if {$mode eq "shift"} {
        unset_path_exceptions -hold -from $latches
    } else {
        set_false_path -hold -from $latches
    }
    estimate_parasitics -placement
}

# Time against the built tree
# The port budgets count from the mean register arrival once the flag is set.
set ::clock_tree_built 1
load_mode func

# Repair setup at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT) -verbose

# Delay the scan inputs that miss hold
# Consecutive chain stages often sit on different leaves, and 3,652 SI pins missed hold by up to
# 60 ps. repair_timing stalled on them for thousands of buffers, because most drivers also feed a
# functional path. A string of BUFx2 ahead of the SI pin alone delays only the shift path. Each
# buffer counts 10 ps, the least that a BUFx2 gives at FF with one SI pin as its load.
load_mode shift
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set scan_buffers 0
set scan_pins 0
foreach pin [sta::all_registers -data_pins] {
    if {![string match */SI [get_full_name $pin]]} {
        continue
    }
    set slack [get_property $pin slack_min]
    if {$slack >= $::env(HOLD_SLACK_MARGIN)} {
        continue
    }
    set count [expr {min(6, int(ceil(($::env(HOLD_SLACK_MARGIN) - $slack) / 10.0)))}]
    set iterm [sta::sta_to_db_pin $pin]
    set flop [$iterm getInst]
    set source [$iterm getNet]
    $iterm disconnect
    for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $block $buffer_master scan_hold_$scan_buffers]
        set delayed [odb::dbNet_create $block scan_hold_${scan_buffers}_net]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $delayed
        $buffer setLocation {*}[$flop getLocation]
        $buffer setPlacementStatus PLACED
        set source $delayed
        incr scan_buffers
    }
    $iterm connect $source
    incr scan_pins
}
puts "cts: $scan_buffers hold buffers ahead of $scan_pins SI pins"
detailed_placement

# Repair hold in every mode
# Hold is repaired in shift and mbist as well, because each mode times paths that the others
# hold by case analysis (collar to SRAM in mbist, scan ports in shift). The buffer budget stops
# a repair that stalls on a few endpoints, which the routed ECO then takes up.
foreach mode {func mbist shift} {
    load_mode $mode
    puts "cts: hold repair in $mode"
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 3 -verbose
}
load_mode func

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $build/cts/carluke_cps.odb

# Report the trees
# The spread is that of the register clock pins, macros and clock gates aside.
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {core_clk axi_clk} {
    foreach corner {slow fast} {
        set times {}
        dict for {pin corners} [dict get $arrivals $clock] {
            lappend times [expr {[dict get $corners $corner] * 1e12}]
        }
        set times [lsort -real $times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "cts: %s %s insertion %.1f ps (%.1f to %.1f), spread %.1f ps over %d pins" \
            $clock $corner $mean [lindex $times 0] [lindex $times end] \
            [expr {[lindex $times end] - [lindex $times 0]}] [llength $times]]
    }
}
report_clock_skew -setup
report_clock_skew -hold

# Report the clock pin slew
# The figure is the worst over both corners, which is SS and bounds the typical corner.
set worst 0
set worst_pin ""
foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "cts: worst clock pin slew %.1f ps (%s)" $worst $worst_pin]

# Each mode's timing is reported by flow/report_timing.tcl, one mode and corner a session, which
# the cts target runs after this stage. In this session a mode read after shift would keep the
# 4 ns budgets that shift.sdc gives scan_en and scan_out, which func and mbist do not name.
report_design_area
