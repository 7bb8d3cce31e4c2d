# Timing ECO on the routed database, release 2.0
# The release ECO (flow/eco.tcl) with one step more: ahead of the timing repair, the port registers
# that the route's extraction finds early get their clock delayed (flow/g950_port_clocks.tcl).

set build $::env(BUILD_DIR)
set_thread_count $::env(ROUTE_THREADS)
file mkdir $build/eco

# Load the routed design at both corners
read_db $build/route/carluke_cps.odb
set block [ord::get_db_block]
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
source $::env(SET_RC_TCL)
source $::env(PROJECT_DIR)/flow/rc.tcl
source $::env(PROJECT_DIR)/flow/layers.tcl
set_dont_use $::env(FLOW_DONT_USE)

# Read the extracted wires
# The SPEF comes from a session of its own, because extraction drops the router's patches.
proc read_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
read_parasitics $build/route/carluke_cps.spef

# Read one mode's constraints
proc load_mode {mode} {
    foreach register [all_registers -cells] {
        if {[string match *bist_select_q* [get_full_name $register]]} {
            unset_case_analysis [get_pins -of_objects $register -filter "direction == output"]
        }
    }
    unset_case_analysis [get_ports scan_en]
    read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
}

proc mode_slack {mode} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
    puts [format "eco: %s setup at SS %.1f ps, hold at FF %.1f ps" $mode $setup $hold]
    return [list $setup $hold]
}

# Measure every mode on the extracted wires
set ::clock_tree_built 1
set fixes {}
foreach mode {func mbist shift} {
    load_mode $mode
    lassign [mode_slack $mode] setup hold
    if {$setup < 0 || $hold < 0} {
        lappend fixes $mode
    }
}
# Count the instances without fill
proc logic_instances {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
set instances_before [logic_instances $block]

# Note each net's pins, to find the nets that the repair changes
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Delay the scan inputs that miss hold
# The SI pins behind the lockup latches miss hold in func and mbist, where the AXI clock's fall
# meets a core clock edge, and repair_timing stalls on such pins. A string of BUFx2 ahead of the
# SI pin alone delays only the scan path. Each buffer counts 10 ps at FF.
proc delay_scan_inputs {mode} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set margin $::env(ECO_HOLD_MARGIN)
    set misses {}
    foreach pin [sta::all_registers -data_pins] {
        if {[string match */SI [get_full_name $pin]]} {
            set slack [get_property $pin slack_min]
            if {$slack < $margin} {
                lappend misses [list $pin $slack]
            }
        }
    }
    set added 0
    foreach miss $misses {
        lassign $miss pin slack
        set iterm [sta::sta_to_db_pin $pin]
        set flop [$iterm getInst]
        set source [$iterm getNet]
        $iterm disconnect
        set count [expr {min(6, int(ceil(($margin - $slack) / 10.0)))}]
        for {set step 0} {$step < $count} {incr step} {
            set name eco_scan_hold_${mode}_$added
            set buffer [odb::dbInst_create $block $master $name]
            set delayed [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $delayed
            $buffer setLocation {*}[$flop getLocation]
            $buffer setPlacementStatus PLACED
            set source $delayed
            incr added
        }
        $iterm connect $source
    }
    puts "eco: $mode, $added buffers ahead of [llength $misses] SI pins"
}

# Repair the modes that miss
# The new and resized cells go into the gaps left by the fill, so the fill is taken out first.
# Every mode is repaired before the wires are redone, and a changed net loses its old wires.
# Setup is repaired by sizing and Vt swaps alone. New buffers stay local to the hold fixes,
# because incremental global routing of long rebuffered nets stopped with GRT-0183 (heap
# underflow in the 3D maze router) after global route.
# Find the port registers that the extraction puts early
source $::env(PROJECT_DIR)/flow/g950_port_clocks.tcl
load_mode func
set early_ports 0
dict for {name entry} [port_clock_report "route extraction"] {
    if {[lindex $entry 1] < -$::env(PORT_CLOCK_EARLY)} {
        incr early_ports
    }
}

if {[llength $fixes] + $early_ports > 0 && !$::env(ECO_REPAIR)} {
    puts "eco: [join $fixes {, }] miss timing, left unrepaired because ECO_REPAIR is 0"
} elseif {[llength $fixes] + $early_ports > 0} {
    puts "eco: repairing [join $fixes {, }], $early_ports early port registers"
    set pins_before [net_pins $block]
    set masters_before {}
    foreach inst [$block getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_route -start_incremental
    load_mode func
    delay_port_clocks
    foreach mode $fixes {
        load_mode $mode
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
            -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
        delay_scan_inputs $mode
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 1 -verbose
    }

    # Legalize only the new and resized cells
    # Unchanged cells are locked, so that their wires stay valid. The nets of a moved cell lose
    # their wires with those of the changed nets.
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } elseif {![[$inst getMaster] isBlock]} {
            lappend moved $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    set changed 0
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr changed
            }
        }
    }
    dict for {name pins} [net_pins $block] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr changed
        }
    }
    puts "eco: $changed nets new or changed"
    load_mode func
    port_clock_report "after the repair, new nets unextracted"
    # The first repair of a routed database (run eco-1) stopped here with GRT-0116: the incremental
    # global route of 452 changed nets left congestion, which it does not remove by extra
    # iterations. The detailed router below works from the guides either way, and the routing and
    # drc checks judge its result.
    # The changed nets are routed with wire resistance in view, as in the route stage. Without it,
    # run eco-5 moved the long select nets of the sorter's fan-out trees from M6 and M7 down to M2
    # and M3 (98 um of M2 guide on the net of _117891_): 120 ps of wire delay on one net, 49 ps of
    # setup lost after a repair to +5.1 ps, and 11 pins over the slew limit (runs/eco.rst).
    set route_options {}
    if {$::env(GRT_RESISTANCE_AWARE)} {
        lappend route_options -resistance_aware
    }
    global_route -end_incremental -allow_congestion -congestion_iterations 50 -verbose {*}$route_options
} else {
    puts "eco: every mode meets timing, nothing to repair"
}
puts "eco: [expr {[logic_instances $block] - $instances_before}] instances added, fill aside"

# Write the repaired placement with its guides
# The changed nets are routed in flow/eco_route.tcl, in a session of its own.
write_db $build/eco/carluke_cps_repaired.odb
