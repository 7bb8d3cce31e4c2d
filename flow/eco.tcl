# Timing ECO on the routed database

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
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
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
set instances_before [llength [$block getInsts]]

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

# Repair the modes that miss
# The new and resized cells go into the gaps left by the fill, so the fill is taken out first.
# Every mode is repaired before the wires are redone, and a changed net loses its old wires.
if {[llength $fixes] > 0} {
    puts "eco: repairing [join $fixes {, }]"
    set pins_before [net_pins $block]
    set masters_before {}
    foreach inst [$block getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_route -start_incremental
    foreach mode $fixes {
        load_mode $mode
        repair_timing -setup -setup_margin 0 -verbose
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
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
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $build/eco/drc.rpt -verbose 1
    filler_placement $::env(ROUTE_FILL_CELLS)
    global_connect
    check_placement -verbose
} else {
    puts "eco: every mode meets timing, nothing to repair"
}
puts "eco: [expr {[llength [$block getInsts]] - $instances_before}] instances added"

# Write the database before any extraction
write_db $build/eco/carluke_cps.odb
write_def $build/eco/carluke_cps.def
