# Timing and electrical repair of ECO 1 on its routed database

set build $::env(BUILD_DIR)
set_thread_count $::env(ROUTE_THREADS)
file mkdir $build/eco

# Load the routed patch at both corners with its extraction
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
foreach corner {slow fast} {
    read_spef -corner $corner $build/route/carluke_cps.spef
}

# Read one mode's constraints (as in flow/eco.tcl)
proc load_mode {mode} {
    foreach register [all_registers -cells] {
        if {[string match *bist_select_q* [get_full_name $register]]} {
            unset_case_analysis [get_pins -of_objects $register -filter "direction == output"]
        }
    }
    unset_case_analysis [get_ports scan_en]
    read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
}

proc mode_figures {mode when} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    puts [format "eco1_repair: %s %s, setup at SS %.1f ps, hold at FF %.1f ps, %d slew and %d capacitance misses" \
        $mode $when $setup $hold $slew $capacitance]
    return [list $setup $hold $slew $capacitance]
}

# Measure every mode
set ::clock_tree_built 1
set modes {func mbist shift}
set fixes {}
set figures {}
foreach mode $modes {
    load_mode $mode
    lassign [mode_figures $mode before] setup hold slew capacitance
    dict set figures $mode before [list $setup $hold $slew $capacitance]
    if {$setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN) || $slew + $capacitance > 0} {
        lappend fixes $mode
    }
}

# Note each cell and each net's pins
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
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
set pins_before [net_pins $block]
set cells_before {}
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}

# The nets that the patch created or rewired
# Only endpoints that these nets reach directly get the hold margin. Every other endpoint met
# sign-off in release 1.0 and is repaired only if it misses hold outright: in trial eco1-2 the
# margin on every endpoint took 232 hold buffers and 109 scan-input buffers, mostly on release
# endpoints between 0 and 10 ps whose logic the patch had not touched.
set changed_nets {}
set channel [open $build/patch/rerouted.txt]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set changed_nets $name 1
}
close $channel
puts "eco1_repair: [dict size $changed_nets] nets created or rewired by the patch"

proc changed_endpoint {pin} {
    global changed_nets
    set net [[sta::sta_to_db_pin $pin] getNet]
    return [expr {$net ne "NULL" && [dict exists $changed_nets [$net getName]]}]
}

# Delay the changed endpoints that miss the hold margin
# A string of BUFx2 ahead of the pin delays only the paths into that pin. Each buffer counts 10 ps
# at FF, and at most six go ahead of one pin. Ahead of a data pin, each buffer also needs 30 ps of
# setup slack at SS, so a string is cut short where setup has no room, and the hold repair below
# takes what is left. Scan inputs have the slack of a whole shift cycle.
proc delay_changed_endpoints {mode} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set margin $::env(ECO_HOLD_MARGIN)
    set misses {}
    foreach pin [sta::all_registers -data_pins] {
        if {[lindex [split [get_full_name $pin] /] end] ni {D SI} || ![changed_endpoint $pin]} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {$slack < $margin} {
            lappend misses [list $pin $slack [get_property $pin slack_max]]
        }
    }
    set added 0
    set short 0
    foreach miss $misses {
        lassign $miss pin slack setup
        set iterm [sta::sta_to_db_pin $pin]
        set flop [$iterm getInst]
        set count [expr {min(6, int(ceil(($margin - $slack) / 10.0)))}]
        if {[[$iterm getMTerm] getName] eq "D"} {
            set room [expr {max(0, int(floor($setup / 30.0)))}]
            if {$room < $count} {
                set count $room
                incr short
            }
        }
        if {$count == 0} {
            continue
        }
        set source [$iterm getNet]
        $iterm disconnect
        for {set step 0} {$step < $count} {incr step} {
            set name eco1_hold_${mode}_$added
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
    puts "eco1_repair: $mode, $added buffers ahead of [llength $misses] changed endpoints under the hold margin, $short of them cut short for setup"
}

# Repair the modes that miss
# Slew and capacitance come first, then setup by sizing and Vt swaps alone, then hold, as the
# release ECO does. The release cells that no repair touches keep their places and wires.
if {[llength $fixes] == 0} {
    puts "eco1_repair: every mode meets timing and the electrical limits, nothing to repair"
} else {
    puts "eco1_repair: repairing [join $fixes {, }]"
    remove_fillers
    global_route -start_incremental
    foreach mode $fixes {
        load_mode $mode
        if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
            repair_design -verbose
        }
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
            -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
        delay_changed_endpoints $mode
        repair_timing -hold -hold_margin 0 -max_buffer_percent 1 -verbose
    }

    # Legalize only the new and resized cells
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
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
    check_placement -verbose

    # Clear the wires of the nets that a repair touched
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    set changed 0
    dict for {name pins} [net_pins $block] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr changed
        }
    }
    puts "eco1_repair: [llength $moved] cells new or resized, $changed nets new or changed"
    set route_options {}
    if {$::env(GRT_RESISTANCE_AWARE)} {
        lappend route_options -resistance_aware
    }
    global_route -end_incremental -allow_congestion -congestion_iterations 50 -verbose {*}$route_options
}

# No timing after the repair here
# In trial eco1-2, estimate_parasitics -global_routing in this session, over the extraction read
# for each corner, gave setup +283.1 ps and hold -64.6 ps, against +5.1 ps and +9.7 ps on the
# extraction of the routed repair; a session that read only the global routes of the same
# database gave -33.6 ps of setup. The cause was not traced (runs/eco1.rst). The extraction after
# the repair's route (make's eco1 stage extract_eco) and the Vt swap stage that reads it give the
# timing after the repair.
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set channel [open $build/eco/repair.txt w]
puts $channel "cells_added $added"
puts $channel "cells_resized $resized"
dict for {mode entry} $figures {
    dict for {when values} $entry {
        puts $channel "$mode $when [join $values { }]"
    }
}
close $channel
puts "eco1_repair: $added cells added, $resized resized"

write_db $build/eco/carluke_cps_repaired.odb
