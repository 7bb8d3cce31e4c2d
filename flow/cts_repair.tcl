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
    estimate_parasitics -placement
}

# Time against the built tree
# The port budgets count from the mean register arrival once the flag is set.
set ::clock_tree_built 1

# Repair slew and capacitance in func and mbist
# Case analysis holds scan_en in both modes, and repair_design passes over a constant net, so
# shift gets a pass of its own after setup repair. The margins leave room for the routed
# wires: on the nets that missed the 320 ps limit in run route-3, the extracted slew was a median
# 21% above this stage's estimate (runs/electrical.rst).
foreach mode {func mbist} {
    load_mode $mode
    repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
}
load_mode func

# Repair setup at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT) -verbose

# Repair slew and capacitance in shift
load_mode shift
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)

# Delay the scan inputs that miss hold
# Consecutive chain stages often sit on different leaves, and 3,652 SI pins missed hold by up to
# 60 ps. repair_timing stalled on them for thousands of buffers, because most drivers also feed a
# functional path. A string of BUFx2 ahead of the SI pin alone delays only the shift path. Each
# buffer counts 10 ps, the least that a BUFx2 gives at FF with one SI pin as its load.
proc delay_scan_inputs {mode} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set added 0
    set pins 0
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
            set name scan_hold_${mode}_$added
            set buffer [odb::dbInst_create $block $buffer_master $name]
            set delayed [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $delayed
            $buffer setLocation {*}[$flop getLocation]
            $buffer setPlacementStatus PLACED
            set source $delayed
            incr added
        }
        $iterm connect $source
        incr pins
    }
    puts "cts: $mode, $added hold buffers ahead of $pins SI pins"
}

# Delay them in every mode
# In func and mbist a lockup latch opens on the fall of axi_clk, which is also a rise of core_clk,
# so the SI pin after it has a zero-cycle hold check across the two trees. The latch feeds that
# SI pin alone, so its delay string is timed in func and touches no functional path.
foreach mode {shift func mbist} {
    load_mode $mode
    delay_scan_inputs $mode
}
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
# The cells keep the orientation that legalization gives them. optimize_mirroring took ties between
# nets of equal wirelength in the order of their addresses in memory, so two builds of the same
# inputs flipped different cells here (runs/repeatability.rst).
detailed_placement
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
