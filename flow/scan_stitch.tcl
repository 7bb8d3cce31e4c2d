# Scan chain stitching

set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)
file mkdir $build/scan_stitch

read_db $build/place/carluke_cps.odb
set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set buffer_master [$db findMaster $::env(PORT_BUFFER)]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_at {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Trace a clock pin back to its port
# The trace passes clock gates by their CLK pin and buffers or inverters by their only input.
proc clock_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
}

# Collect the scan flops with their place and clock
set domain_of_port {clk core axi_aclk axi}
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain_of_port $port]} {
        error "[$inst getName] is clocked from '$port', not from clk or axi_aclk"
    }
    lassign [centre [$inst getBBox]] x y
    lappend flops [list $inst $x $y [dict get $domain_of_port $port]]
}
set total [llength $flops]
puts "scan_stitch: $total scan flops"

# Order the flops into chains
# The flops are cut by x into 16 regions of equal count. In each region the chain runs up its
# west half and down its east half, so it starts and ends at the south edge beside the scan pins.
# Each half keeps its AXI flops together (last on the way up, first on the way down), so a chain
# changes clock at most twice.
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set region [lrange $flops $first $last]
    set middle [expr {[llength $region] / 2}]
    set up [lsort -integer -index 2 [lrange $region 0 [expr {$middle - 1}]]]
    set up [lsort -index 3 -decreasing $up]
    set down [lsort -integer -decreasing -index 2 [lrange $region $middle end]]
    set down [lsort -index 3 $down]
    lappend chains [concat $up $down]
}

# Find the buffered scan enable
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 1} {
    set enable_buffer [[lindex $enable_loads 0] getInst]
    if {[string match BUF* [[$enable_buffer getMaster] getName]]} {
        set enable_net [[$enable_buffer findITerm Y] getNet]
    }
}

# Stitch each chain
set core_box [$block getCoreArea]
set report [open $build/scan_stitch/chains.txt w]
set latch_count 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]

    # Buffer the scan input port
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $in_net
    }
    set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    [$in_buffer findITerm A] connect $in_net
    set source [odb::dbNet_create $block scan_chain_${chain}_in]
    [$in_buffer findITerm Y] connect $source
    lassign [centre [$in_port getBBox]] x y
    place_at $in_buffer $x [$core_box yMin]

    puts $report "chain $chain scan_in\[$chain\]"
    set previous ""
    set stage 0
    foreach flop $order {
        lassign $flop inst x y domain

        # Add a lockup latch where the chain changes clock
        # The latch is transparent while the launching clock is low, so the capturing flop on the
        # other tree sees new data only half a shift period later.
        if {$previous ne "" && [lindex $previous 3] ne $domain} {
            lassign $previous launch launch_x launch_y
            set name scan_lockup_${chain}_$latch_count
            set latch [odb::dbInst_create $block $latch_master $name]
            [$latch findITerm D] connect $source
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            set source [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $source
            place_at $latch [[$launch getBBox] xMin] [[$launch getBBox] yMin]
            puts $report "  latch $name"
            incr latch_count
        }

        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $source
        set source [[$inst findITerm QN] getNet]
        puts $report "  flop [$inst getName] $domain"
        set previous $flop
        incr stage
    }
    lappend lengths $stage

    # Gate the last stage onto the scan output
    # The port already has a buffer fed by a tie cell. That buffer stays at the port, and the
    # gate takes the tie's place.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set port_buffer ""
    while {1} {
        set driver [driver_of $out_net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set port_buffer [$driver getInst]
        set out_net [[$port_buffer findITerm A] getNet]
    }
    if {$port_buffer eq ""} {
        error "scan_out\[$chain\] has no port buffer"
    }
    set tie_net $out_net
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    [$gate findITerm A] connect $enable_net
    [$gate findITerm B] connect $source
    set gated [odb::dbNet_create $block scan_chain_${chain}_out]
    [$gate findITerm Y] connect $gated
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $gated
    place_at $gate {*}[$port_buffer getLocation]
    puts $report "  scan_out\[$chain\]"

    # Remove a tie cell that drives nothing now
    set tie [driver_of $tie_net]
    if {$tie ne "" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $tie_net
    }
}
close $report

# Report the chains
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan_stitch: chain lengths $lengths"
puts [format "scan_stitch: %d to %d flops a chain, spread %.2f%%" \
    $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
puts "scan_stitch: $latch_count lockup latches"
puts "scan_stitch: every stage inverts, so a chain of N flops inverts when N is odd"

# Legalize the new cells
detailed_placement
check_placement -verbose
global_connect

write_db $build/scan_stitch/carluke_cps.odb

# Write the stitched netlist for the shift simulation
write_verilog $build/scan_stitch/carluke_cps.v
