# Clock trees and timing repair

set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)
file mkdir $build/cts

# Load the design at both corners
read_db $build/scan_stitch/carluke_cps.odb
set block [ord::get_db_block]
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_sdc $::env(FLOW_SDC)

# Free scan_en so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]
source $::env(SET_RC_TCL)
source $::env(PROJECT_DIR)/flow/rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(FLOW_DONT_USE)

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, while the trunks route on M5 at 19.
set_wire_rc -clock -layer M5

# Repair the scan nets
estimate_parasitics -placement
repair_design

# Take the SRAM clock pins off the tree
# The tree builder puts the SRAMs on a macro tree of their own, clocked well ahead of the flops
# that drive them, and their 50 ps hold then takes a wall of buffers. They are hung on the
# register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# Note which flops share each SRAM's clock net
set sram_nets [lsort -unique [lmap entry $sram_clocks {lindex $entry 1}]]
set neighbours {}
foreach name $sram_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            dict lappend neighbours $name $inst
        }
    }
}

# Build both trees
# Trunk and leaf buffers are BUFx12, which drive the M5 trunks without stages of their own.
# The default non-default rule is left off because repair_timing stops on it (ODB-0445), and
# dummy loads are left off because the builder picks an inverter without a layout (CTS-0118).
set tree_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Give each SRAM a clock buffer of its own
# The buffer stands beside the SRAM's clock pin and is fed from the tree four levels above the leaf
# of the nearest flop. The SRAM is then clocked about 40 ps (FF) ahead of the registers that
# drive its inputs, which covers its 50 ps hold without a string of hold buffers on every input,
# while its inputs keep about 1 ns of setup slack and its 218 ps clock-to-output keeps the read
# registers' hold. Fed at the leaf, the SRAM came 47 ps after those registers, and each input
# needed about five hold buffers. Hung on a branch without a buffer, the pin's load and wire gave
# clock slews up to 154 ps at SS.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
set sram_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set index 0
foreach entry $sram_clocks {
    lassign $entry pin name
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach flop [dict get $neighbours $name] {
        set box [$flop getBBox]
        set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $flop
            set best $distance
        }
    }
    set leaf [[$nearest findITerm CLK] getNet]
    set branch $leaf
    for {set level 0} {$level < 4} {incr level} {
        set upper [[[driver_of $branch] getInst] findITerm A]
        if {$upper eq "NULL" || [llength [[$upper getNet] getBTerms]] > 0} {
            break
        }
        set branch [$upper getNet]
    }

    set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
    set clock_net [odb::dbNet_create $block sram_clock_$index]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $clock_net
    $pin connect $clock_net
    set macro_box [[$pin getInst] getBBox]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set buffer_x [expr {[$macro_box xMin] - 3000}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + 1500}]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clock from %s above %s (flop %.1f um away)" [[$pin getInst] getName] \
        [$branch getName] [$leaf getName] [expr {$best / 1000.0}]]
    incr index
}

# Sort the register clock pins by their clock gate
# A pin's gate is the first ICG found walking up the tree through buffers. Pins with none are
# on the free branches of their clock.
proc gate_of {inst} {
    set gate ""
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list $gate [[lindex [$net getBTerms] 0] getName]]
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            if {$gate eq ""} {
                set gate $cell
            }
            set net [[$cell findITerm CLK] getNet]
        } else {
            set net [[$cell findITerm A] getNet]
        }
    }
}
set gate_pins {}
set gate_ports {}
set free_pins {}
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [gate_of $inst] gate port
    if {$gate ne ""} {
        dict lappend gate_pins [$gate getName] [get_full_name $pin]
        dict set gate_ports [$gate getName] $port
    } else {
        dict lappend free_pins $port [get_full_name $pin]
    }
}
puts "cts: [dict size $gate_pins] clock gates, free register pins [dict map {port pins} $free_pins {llength $pins}]"

# Latency of each register clock pin at SS, by full name
proc slow_latencies {} {
    estimate_parasitics -placement
    set found {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            dict set found [get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
        }
    }
    return $found
}

proc mean_of {pins latencies} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [dict get $latencies $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Balance the gated branches to the free ones
# The builder ends each gated branch where its own subtree ends, up to 60 ps before or after
# the free registers. A gate whose registers run early gets a buffer ahead of its clock pin in
# each round, and one whose registers run late first loses such a buffer and then moves up one
# level of the tree. The band of 10 ps each side is wider than one buffer step.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_count 0
set_propagated_clock [all_clocks]
for {set round 0} {$round < 8} {incr round} {
    set latencies [slow_latencies]
    set targets [dict map {port pins} $free_pins {mean_of $pins $latencies}]
    set changes 0
    set worst 0.0
    dict for {name pins} $gate_pins {
        set gate [$block findInst $name]
        set offset [expr {[mean_of $pins $latencies] - [dict get $targets [dict get $gate_ports $name]]}]
        if {$round == 0} {
            puts [format "cts: gate %s, %d registers, %+.1f ps" $name [llength $pins] $offset]
        }
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        if {$offset < -10} {
            set buffer [odb::dbInst_create $block $delay_master clock_delay_$delay_count]
            set delayed [odb::dbNet_create $block clock_delay_${delay_count}_net]
            $delayed setSigType CLOCK
            $clock_pin disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $delayed
            $clock_pin connect $delayed
            $buffer setLocation {*}[$gate getLocation]
            $buffer setPlacementStatus PLACED
            incr delay_count
            incr changes
        } elseif {$offset > 10} {
            set driver [[driver_of $net] getInst]
            if {![string match BUF* [[$driver getMaster] getName]]} {
                continue
            }
            set upper [[$driver findITerm A] getNet]
            if {[llength [$upper getBTerms]] > 0} {
                continue
            }
            $clock_pin disconnect
            $clock_pin connect $upper
            if {[llength [$net getITerms]] == 1} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
            }
            incr changes
        }
    }
    puts [format "cts: gate balance round %d, free registers at %s ps, worst gate %+.1f ps, %d changes" \
        $round [dict map {port mean} $targets {format %.1f $mean}] $worst $changes]
    if {$changes == 0} {
        break
    }
}
puts "cts: $delay_count delay buffers ahead of clock gates"

# Measure the mean register arrival of each clock
proc mean_arrivals {} {
    estimate_parasitics -placement
    set core [mean_clock_arrival core_clk slow]
    set axi [mean_clock_arrival axi_clk slow]
    puts [format "cts: mean arrival at SS core_clk %.1f ps, axi_clk %.1f ps" $core $axi]
    return [list $core $axi]
}
set_propagated_clock [all_clocks]
lassign [mean_arrivals] core_mean axi_mean

# Balance the earlier tree to the later one
# The register copy and the status paths cross between the trees every cycle, so the earlier
# tree gets a string of buffers between its port and its root. The first buffer also moves the
# root's wire, so the second one gives the delay of a step, and the rest of the gap is then
# filled in batches of whole steps.
if {$core_mean >= $axi_mean} {
    set early_port axi_aclk
} else {
    set early_port clk
}
proc gap {core axi port} {
    expr {$port eq "axi_aclk" ? $core - $axi : $axi - $core}
}
set remaining [gap $core_mean $axi_mean $early_port]
set added 0
set batch 1
while {$batch > 0 && $added < 24} {
    for {set count 0} {$count < $batch} {incr count} {
        set port_net [[$block findBTerm $early_port] getNet]
        set location [[[lindex [$port_net getITerms] 0] getInst] getLocation]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$port_net getName]] \
            -buffer_name clock_balance_${early_port}_$added \
            -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
        incr added
    }
    set before $remaining
    lassign [mean_arrivals] core_mean axi_mean
    set remaining [gap $core_mean $axi_mean $early_port]
    set step [expr {($before - $remaining) / $batch}]
    set batch [expr {$step <= 0 ? 0 : $added < 2 ? 1 : int(round($remaining / $step))}]
}
puts [format "cts: %d balance buffers on %s, means now %.1f ps apart at SS" $added $early_port $remaining]
detailed_placement

# Keep the tree before repair
write_db $build/cts/carluke_cps_tree.odb
