# Clock trees at 950 MHz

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
# Clock nets route on M4 to M7, and the platform's clock estimate of 51 ohm/um belongs to the lower layers.
set_wire_rc -clock -layer M5

# Give each load of a tie cell a tie cell of its own
# Synthesis leaves one TIELOx1 for the buffers of the eight constant outputs. Placed in the
# south-east corner, it drove them on the north edge, 180 um away, and its wire gave 324 to 328 ps
# of slew at SS on their inputs against the library's 320 ps (run s26). Each new tie cell stands
# beside its load and is legalized with the tree buffers.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# Repair the scan nets
estimate_parasitics -placement
repair_design

# Take the SRAM clock pins off the tree
# They are hung back on their own buffers once the trees are balanced.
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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc centre_of {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $insts]
    return [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Add a clock buffer that drives the given pins from a net
proc add_buffer {name master location input_net loads} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    foreach pin $loads {
        $pin disconnect
        $pin connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $net
}

# Split pins into compact regions by k-means on their locations
proc split_pins {pins count} {
    set points [lmap pin $pins {concat [[$pin getInst] getLocation] [list $pin]}]
    set sorted [lsort -integer -index 0 $points]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        lappend centres [lrange [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]] 0 1]
    }
    for {set round 0} {$round < 20} {incr round} {
        set members [lrepeat $count {}]
        foreach point $points {
            set best 0
            for {set k 1} {$k < $count} {incr k} {
                if {[distance $point [lindex $centres $k]] < [distance $point [lindex $centres $best]]} {
                    set best $k
                }
            }
            lset members $best [concat [lindex $members $best] [list $point]]
        }
        set centres [lmap region $members {
            set x 0.0
            set y 0.0
            foreach point $region {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            set size [expr {max(1, [llength $region])}]
            list [expr {int($x / $size)}] [expr {int($y / $size)}]
        }]
    }
    return [lmap region $members {lmap point $region {lindex $point 2}}]
}

# Hang clock gates on a branch driver
# Gates more than 60 um from the driver are reached through repeaters, one for each group of them
# within 60 um of each other, because a longer arm left 146 ps of slew at SS on the ingest gate.
proc add_branch {name master location input_net gates} {
    set near {}
    set far {}
    foreach gate $gates {
        if {[distance [$gate getLocation] $location] > 60000} {
            lappend far $gate
        } else {
            lappend near [$gate findITerm CLK]
        }
    }
    set net [add_buffer $name $master $location $input_net $near]
    set index 0
    while {[llength $far]} {
        set seed [lindex $far 0]
        set cluster [lmap gate $far {expr {[distance [$gate getLocation] [$seed getLocation]] <= 60000 ? $gate : [continue]}}]
        set far [lmap gate $far {expr {$gate in $cluster ? [continue] : $gate}}]
        add_buffer ${name}_$index $master [centre_of $cluster] $net [lmap gate $cluster {$gate findITerm CLK}]
        incr index
    }
    return $net
}

# Build the trunk, branches and taps of each clock
# The trunk runs from the port to the centre of the clock's registers in buffers at most 100 um
# apart. There the root of the free registers and the branch drivers stand side by side, each
# driving its own arm: fed from a single buffer, the arms shared the last trunk segment and a
# branch to the output gates read 113 ps of wire. The dozen buffers above the taps and gates are
# SLVT, which takes about 20 ps off every register at SS.
set upper_master BUFx16f_ASAP7_75t_SL
set trunk_spacing 100000
set shared_branch {u_sorter.* u_even_list.* u_odd_list.* u_final_merge.* u_output.*}
set cts_nets {}
set core [$block getCoreArea]
foreach port {clk axi_aclk} {
    set port_net [[$block findBTerm $port] getNet]
    set gates {}
    set free_pins {}
    set sinks {}
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} {
            lappend free_pins $iterm
            lappend sinks $inst
            continue
        }

        # Move the gate to the centre of its registers
        # The builder moves it there anyway, and the branches are placed from the moved gates.
        set gated_net [[$inst findITerm GCLK] getNet]
        set registers [lmap pin [loads_of $gated_net] {$pin getInst}]
        $inst setLocation {*}[centre_of $registers]
        lappend gates $inst
        lappend sinks {*}$registers
        lappend cts_nets [$gated_net getName]
    }
    set centre [centre_of $sinks]
    set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set start [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
    puts [format "cts: %s, %d clock gates and %d free registers around (%.1f, %.1f)" $port [llength $gates] \
        [llength $free_pins] [expr {[lindex $centre 0] / 1000.0}] [expr {[lindex $centre 1] / 1000.0}]]

    # Lay the trunk
    set segments [expr {max(1, int(ceil(double([distance $start $centre]) / $trunk_spacing)))}]
    set net $port_net
    set trunk {}
    for {set step 0} {$step < $segments} {incr step} {
        set x [expr {[lindex $start 0] + ([lindex $centre 0] - [lindex $start 0]) * $step / $segments}]
        set y [expr {[lindex $start 1] + ([lindex $centre 1] - [lindex $start 1]) * $step / $segments}]
        set location [list [expr {min(max($x, [$core xMin] + 2000), [$core xMax] - 4000)}] \
            [expr {min(max($y, [$core yMin] + 1000), [$core yMax] - 1000)}]]
        set net [add_buffer clock_trunk_${port}_$step $upper_master $location $net {}]
        lappend trunk [list $location $net]
    }
    set trunk_end $net
    set root_net [add_buffer clock_root_$port $upper_master $centre $trunk_end {}]
    puts "cts: $port trunk of $segments buffers over [expr {[distance $start $centre] / 1000.0}] um"

    # Group the clock gates
    # The sorter's last stages, both kept lists, the final merge and the output places share one
    # branch, so that the paths between them share their clock up to it and lose less to the
    # derates. It stands beside the root, next to the lists. The other gates are grouped by quadrant
    # around the centre.
    set groups {}
    foreach gate $gates {
        set group ""
        foreach pattern $shared_branch {
            if {[string match $pattern [$gate getName]]} {
                set group shared
            }
        }
        if {$group eq ""} {
            lassign [$gate getLocation] x y
            set group [expr {$y > [lindex $centre 1] ? "north" : "south"}][expr {$x > [lindex $centre 0] ? "east" : "west"}]
        }
        dict lappend groups $group $gate
    }

    # Add the branches
    # A quadrant branch is fed from the nearest trunk buffer when one stands within 60 um of its
    # gates, and otherwise from the root. The shared branch carries the latest gates, so it is fed
    # from the trunk end.
    dict for {group members} $groups {
        if {$group eq "shared"} {
            # One strap pitch (12.15 um) east of the root, so that the two largest clock drivers
            # draw from different straps: 2 um apart, they put 9.69 mV of static drop on VDD at
            # the centre in run s26's sign-off, over the 7.0 mV limit.
            set location [list [expr {[lindex $centre 0] + 12150}] [lindex $centre 1]]
            set parent $trunk_end
        } else {
            set location [centre_of $members]
            set parent $root_net
            foreach stage $trunk {
                lassign $stage trunk_location trunk_net
                if {[distance $trunk_location $location] < min(60000, [distance $centre $location])} {
                    set parent $trunk_net
                }
            }
        }
        add_branch clock_branch_${port}_$group $upper_master $location $parent $members
        puts "cts: $port branch $group, [llength $members] clock gates, fed from [[[driver_of $parent] getInst] getName]"
    }

    # Add the taps for the free registers
    # The core clock's free registers are split into six compact regions. With four, registers in
    # the middle of the band were left on taps 120 um away, with 84 ps of clock pin slew at TT.
    set tap_count [expr {$port eq "clk" ? 6 : 1}]
    set index 0
    foreach pins [split_pins $free_pins $tap_count] {
        set location [centre_of [lmap pin $pins {$pin getInst}]]
        set tap_net [add_buffer clock_tap_${port}_$index $upper_master $location $root_net $pins]
        lappend cts_nets [$tap_net getName]
        puts [format "cts: %s tap %d, %d registers around (%.1f, %.1f)" $port $index [llength $pins] \
            [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
        incr index
    }
}

# Build the trees below the taps and the clock gates
# The tree buffers are BUFx12f, a few ps faster than BUFx12 at the loads of a tree level. The
# builder's long-wire repair also puts repeaters on the long arms of the branches above. The
# non-default rule is left off because repair_timing stops on it (ODB-0445), and dummy loads
# because the builder picks an inverter without a layout (CTS-0118).
set tree_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -clk_nets [join $cts_nets " "] -root_buf $tree_buffer -buf_list $tree_buffer \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Let each tap drive the first level of its tree
# The builder puts a root buffer right behind every tap, and the two in a row cost about 25 ps.
set merged 0
foreach inst [$block getInsts] {
    if {![string match clock_tap_* [$inst getName]]} {
        continue
    }
    set tap_net [[$inst findITerm Y] getNet]
    set loads [loads_of $tap_net]
    if {[llength $loads] != 1 || ![string match clkbuf_0_* [[[lindex $loads 0] getInst] getName]]} {
        continue
    }
    set builder_root [[lindex $loads 0] getInst]
    set builder_net [[$builder_root findITerm Y] getNet]
    foreach pin [loads_of $builder_net] {
        $pin disconnect
        $pin connect $tap_net
    }
    odb::dbInst_destroy $builder_root
    odb::dbNet_destroy $builder_net
    incr merged
}
puts "cts: $merged root buffers behind taps removed"

# Split the spread leaves
# The builder clusters a gate's registers into leaves of 20, and its last leaf can gather the
# registers left over across the band: on the placement of the key-lane patch, one leaf of
# u_even_list.mid_clk spanned 158 um, and after the repair its wire gave 120.4 ps of clock slew at
# SS (run s26), against 55.2 ps for release 1.0's tree. A leaf whose registers span more than
# 80 um (x plus y) is split into regions of at most 40 um, and each region gets a buffer of the
# leaf's master at its centre, fed from the leaf buffer's input; the region nearest the leaf buffer
# stays on it. The balance below then takes up the latency of the new buffers.
set split_limit [expr {80 * [$block getDbUnitsPerMicron]}]
set split_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
        continue
    }
    set driver [driver_of $net]
    set loads [loads_of $net]
    if {$driver eq "" || [llength $loads] < 2} {
        continue
    }
    set xs [lmap pin $loads {lindex [[$pin getInst] getLocation] 0}]
    set ys [lmap pin $loads {lindex [[$pin getInst] getLocation] 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $split_limit} {
        continue
    }
    set leaf_buffer [$driver getInst]
    set input_net [[$leaf_buffer findITerm A] getNet]
    set regions [split_pins $loads [expr {int(ceil($span / ($split_limit / 2.0)))}]]
    set regions [lmap region $regions {if {[llength $region]} {set region} else continue}]
    set nearest [lindex [lsort -integer -index 0 [lmap region $regions {
        list [distance [centre_of [lmap pin $region {$pin getInst}]] [$leaf_buffer getLocation]] $region
    }]] 0 1]
    set added 0
    foreach region $regions {
        if {$region eq $nearest} {
            continue
        }
        add_buffer clock_split_${split_count}_$added [[$leaf_buffer getMaster] getName] \
            [centre_of [lmap pin $region {$pin getInst}]] $input_net $region
        incr added
    }
    puts [format "cts: %s spans %.1f um, %d registers split into %d leaves" [$net getName] \
        [expr {$span / double([$block getDbUnitsPerMicron])}] [llength $loads] [expr {$added + 1}]]
    incr split_count
}
puts "cts: $split_count spread leaves split"

# Find the clock gate or tap that leads each register, and its port
proc group_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    set group ""
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list $group [[lindex [$net getBTerms] 0] getName]]
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            if {$group eq ""} {
                set group $cell
            }
            set net [[$cell findITerm CLK] getNet]
            continue
        }
        if {$group eq "" && [string match clock_tap_* [$cell getName]]} {
            set group $cell
        }
        set net [[$cell findITerm A] getNet]
    }
}
set members {}
set group_port {}
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [group_of $inst] group port
    dict lappend members [$group getName] [get_full_name $pin]
    dict set group_port [$group getName] $port
}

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

# Balance every gate and tap to the latest large group of its clock
# The target is the latest group of 50 registers or more in the first round, and it stays fixed.
# Recomputed each round, it climbed from 351 to 415 ps in a trial, because a BUFx2 step of about
# 20 ps overshoots the band of 10 ps each side. An early group gets a BUFx2 ahead of its gate or
# tap in each round. A late one moves one level up, and gives back a delay buffer first.
# A group that would turn back after a change of the other sign lies within one step of the
# target, where no change brings it closer: it settles there. One group of the 2.0 tree went from
# +11.7 to -15.1 ps and back in each round until the round limit ended the balance. The balance
# stops with an error if a round limit is reached while groups still change.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_count 0
set targets {}
proc balance_groups {rounds} {
    global block members group_port targets delay_master delay_count
    set last_change {}
    set settled {}
    for {set round 0} {$round < $rounds} {incr round} {
        set latencies [slow_latencies]
        set means [dict map {name pins} $members {mean_of $pins $latencies}]
        if {![dict size $targets]} {
            dict for {name mean} $means {
                set port [dict get $group_port $name]
                if {[llength [dict get $members $name]] >= 50 &&
                    (![dict exists $targets $port] || $mean > [dict get $targets $port])} {
                    dict set targets $port $mean
                }
            }
            dict for {name mean} $means {
                puts [format "cts: %s, %d registers, %+.1f ps" $name [llength [dict get $members $name]] \
                    [expr {$mean - [dict get $targets [dict get $group_port $name]]}]]
            }
        }
        set changes 0
        set worst 0.0
        dict for {name mean} $means {
            set offset [expr {$mean - [dict get $targets [dict get $group_port $name]]}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
            }
            set cell [$block findInst $name]
            set pin [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
            set net [$pin getNet]
            set direction [expr {$offset < -10 ? 1 : $offset > 10 ? -1 : 0}]
            if {$direction != 0 && [dict exists $last_change $name] &&
                [dict get $last_change $name] == -$direction} {
                dict set settled $name $offset
                continue
            }
            if {$offset < -10} {
                set buffer [odb::dbInst_create $block $delay_master clock_delay_$delay_count]
                set delayed [odb::dbNet_create $block clock_delay_${delay_count}_net]
                $delayed setSigType CLOCK
                $pin disconnect
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $delayed
                $pin connect $delayed
                $buffer setLocation {*}[$cell getLocation]
                $buffer setPlacementStatus PLACED
                incr delay_count
                incr changes
                dict set last_change $name 1
            } elseif {$offset > 10} {
                set driver [[driver_of $net] getInst]
                set upper [[$driver findITerm A] getNet]
                if {![string match BUF* [[$driver getMaster] getName]] || [llength [$upper getBTerms]] > 0} {
                    continue
                }
                $pin disconnect
                $pin connect $upper
                if {[string match clock_delay_* [$driver getName]] && [llength [$net getITerms]] == 1} {
                    odb::dbInst_destroy $driver
                    odb::dbNet_destroy $net
                }
                incr changes
                dict set last_change $name -1
            }
        }
        puts [format "cts: balance round %d, targets %s ps, worst group %+.1f ps, %d changes, %d settled" \
            $round [dict map {port mean} $targets {format %.1f $mean}] $worst $changes [dict size $settled]]
        if {$changes == 0} {
            dict for {name offset} $settled {
                puts [format "cts: %s settled at %+.1f ps, within one step of its target" $name $offset]
            }
            return
        }
    }
    error "cts: the balance still changed $changes groups after $rounds rounds"
}
set_propagated_clock [all_clocks]
balance_groups 20

# Legalize and balance again
# Legalization can move part of a delay string 20 um from its gate in a crowded pocket, and each
# BUFx2 then drives the longer wire slowly. A bank's write registers came 62 ps late that way.
detailed_placement
balance_groups 10
puts "cts: $delay_count delay buffers ahead of clock gates and taps"

# Arrival of a rising clock edge at a pin at one corner, in ps
proc arrival_of {iterm corner} {
    sta::worst_slack_cmd max
    set pin [[sta::find_instance [[$iterm getInst] getName]] find_pin [[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [expr {[dict get $times [lindex [dict keys $times] 0] $corner] * 1e12}]
}

# Give each SRAM a clock buffer of its own
# The buffer stands beside the SRAM's clock pin and is fed from the branch above the nearest clock
# gate, its own bank's write gate in the same pocket, through BUFx2 steps of about 20 ps that aim
# to clock the SRAM 80 ps (SS) ahead of its nearest flop. The lead covers the SRAM's 50 ps hold
# without a string of hold buffers on every input, while its inputs keep about 700 ps of setup
# slack. Hung on the gate's own delay string instead, an SRAM slowed the weak BUFx2 there and its
# bank's write registers came 90 ps late.
estimate_parasitics -placement
set core_gates {}
dict for {name port} $group_port {
    set cell [$block findInst $name]
    if {$port eq "clk" && [string match ICG* [[$cell getMaster] getName]]} {
        lappend core_gates $cell
    }
}
set choices {}
foreach entry $sram_clocks {
    lassign $entry pin name
    set pin_box [$pin getBBox]
    set pin_location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set nearest [lindex [lsort -integer -index 0 [lmap flop [dict get $neighbours $name] {
        list [distance [$flop getLocation] $pin_location] $flop
    }]] 0 1]
    set gate [lindex [lsort -integer -index 0 [lmap cell $core_gates {
        list [distance [$cell getLocation] $pin_location] $cell
    }]] 0 1]
    set branch [[$gate findITerm CLK] getNet]
    while {[string match clock_delay_* [[[driver_of $branch] getInst] getName]]} {
        set branch [[[[driver_of $branch] getInst] findITerm A] getNet]
    }
    set lead [expr {[arrival_of [$nearest findITerm CLK] slow] - [arrival_of [driver_of $branch] slow] - 22}]
    lappend choices [list $pin $pin_location $branch $nearest [expr {max(0, int(round(($lead - 80) / 20.0)))}]]
}
set index 0
foreach choice $choices {
    lassign $choice pin pin_location branch nearest steps
    set macro_box [[$pin getInst] getBBox]
    if {[lindex $pin_location 0] < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set location [list [expr {[$macro_box xMin] - 3000}] [lindex $pin_location 1]]
    } else {
        set location [list [expr {[$macro_box xMax] + 1500}] [lindex $pin_location 1]]
    }
    set net $branch
    for {set step 0} {$step < $steps} {incr step} {
        set net [add_buffer sram_clock_delay_${index}_$step BUFx2_ASAP7_75t_L $location $net {}]
    }
    set clock_net [add_buffer sram_clock_buffer_$index BUFx6f_ASAP7_75t_L $location $net {}]
    $pin connect $clock_net
    incr index
}

# Correct the steps once from the measured lead
# The first count allows 22 ps for the buffer and its wire, and a branch driver some way off the
# pocket gives more.
estimate_parasitics -placement
set index 0
foreach choice $choices {
    lassign $choice pin pin_location branch nearest steps
    set lead [expr {[arrival_of [$nearest findITerm CLK] slow] - [arrival_of $pin slow]}]
    set change [expr {int(round(($lead - 80) / 20.0))}]
    set buffer_input [[$block findInst sram_clock_buffer_$index] findITerm A]
    while {$change < 0 && $steps > 0} {
        set last [[driver_of [$buffer_input getNet]] getInst]
        set output [[$last findITerm Y] getNet]
        $buffer_input disconnect
        $buffer_input connect [[$last findITerm A] getNet]
        odb::dbInst_destroy $last
        odb::dbNet_destroy $output
        incr steps -1
        incr change
    }
    while {$change > 0} {
        set net [$buffer_input getNet]
        $buffer_input disconnect
        set delayed [add_buffer sram_clock_delay_${index}_$steps BUFx2_ASAP7_75t_L [[$buffer_input getInst] getLocation] $net {}]
        $buffer_input connect $delayed
        incr steps
        incr change -1
    }
    incr index
}
estimate_parasitics -placement
foreach choice $choices {
    lassign $choice pin pin_location branch nearest
    puts [format "cts: %s clock from %s, %.1f ps ahead of its nearest flop at SS" [[$pin getInst] getName] \
        [$branch getName] [expr {[arrival_of [$nearest findITerm CLK] slow] - [arrival_of $pin slow]}]]
}

# Measure the mean register arrival of each clock
proc mean_arrivals {} {
    estimate_parasitics -placement
    set core [mean_clock_arrival core_clk slow]
    set axi [mean_clock_arrival axi_clk slow]
    puts [format "cts: mean arrival at SS core_clk %.1f ps, axi_clk %.1f ps" $core $axi]
    return [list $core $axi]
}
lassign [mean_arrivals] core_mean axi_mean

# Balance the earlier tree to the later one
# The register copy and the status paths cross between the trees every cycle, so the earlier
# tree gets a string of buffers between its port and its trunk. The first buffer also moves the
# port's wire, so the second one gives the delay of a step, and the rest of the gap is then
# filled in batches of whole steps. The buffers stand in a row, so that legalization moves them
# little.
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
        lassign [[[lindex [$port_net getITerms] 0] getInst] getLocation] x y
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$port_net getName]] \
            -buffer_name clock_balance_${early_port}_$added \
            -location [list [expr {$x / 1000.0 + 0.6 * ($added % 8)}] [expr {$y / 1000.0 - 1.08 * ($added / 8)}]]
        incr added
    }
    set before $remaining
    lassign [mean_arrivals] core_mean axi_mean
    set remaining [gap $core_mean $axi_mean $early_port]
    set step [expr {($before - $remaining) / $batch}]
    set batch [expr {$step <= 0 ? 0 : $added < 2 ? 1 : int(round($remaining / $step))}]
}
detailed_placement

# Trim the balance after legalization
# Legalization can move the balance buffers some way from the crowded port, so the gap is measured
# again and a buffer at the port is taken off or added while the means differ by more than 10 ps.
for {set trim 0} {$trim < 3} {incr trim} {
    lassign [mean_arrivals] core_mean axi_mean
    set remaining [gap $core_mean $axi_mean $early_port]
    set port_net [[$block findBTerm $early_port] getNet]
    set first [[lindex [$port_net getITerms] 0] getInst]
    if {$remaining < -10 && [string match clock_balance_* [$first getName]]} {
        set output [[$first findITerm Y] getNet]
        foreach pin [loads_of $output] {
            $pin disconnect
            $pin connect $port_net
        }
        odb::dbInst_destroy $first
        odb::dbNet_destroy $output
        incr added -1
    } elseif {$remaining > 10} {
        lassign [$first getLocation] x y
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$port_net getName]] \
            -buffer_name clock_balance_${early_port}_trim_$trim -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        incr added
    } else {
        break
    }
    detailed_placement
}
puts [format "cts: %d balance buffers on %s, means %.1f ps apart at SS" $added $early_port $remaining]

# Keep the clock cells where both rails are fed
# In the pockets between the banks the M1 and M2 rails reach the grid only at the stacks of the
# pocket's straps, so a rail end beyond the outermost stack of its net is fed from one side. The
# static drop estimate of an earlier tree put its worst cell, a tree buffer 8.4 um west of the
# first VDD stack of the pocket east of bank 14, at 7.45 mV (1.06%), over the 1.0% limit
# (runs/g950.rst). A clock cell switches twice a cycle into its loads, so every cell that drives a
# clock net is moved to within 2 um of the outermost M2 to M3 stacks of both rails in its pocket
# and legalized there.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pockets {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [$core xMin] || [$box xMax] < [$core xMax]} {
        dict lappend pockets [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
    }
}
set stacks {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            if {[[$via getBottomLayer] getName] ne "M2"} {
                continue
            }
            lappend stacks [list $net_name [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}
set reach [expr {2 * $dbu}]
set fed {}
dict for {span row_spans} $pockets {
    lassign $span x_low x_high
    foreach band [list [lmap r $row_spans {if {[lindex $r 0] < [$core yMax] / 2} {set r} else continue}] \
            [lmap r $row_spans {if {[lindex $r 0] >= [$core yMax] / 2} {set r} else continue}]] {
        if {![llength $band]} {
            continue
        }
        set y_low [tcl::mathfunc::min {*}[lmap r $band {lindex $r 0}]]
        set y_high [tcl::mathfunc::max {*}[lmap r $band {lindex $r 1}]]
        set low $x_low
        set high $x_high
        foreach net_name {VDD VSS} {
            set xs {}
            foreach stack $stacks {
                lassign $stack name x y
                if {$name eq $net_name && $x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
                    lappend xs $x
                }
            }
            if {![llength $xs]} {
                error "cts: no $net_name stack in the pocket from [expr {$x_low / double($dbu)}] um"
            }
            set low [expr {max($low, [tcl::mathfunc::min {*}$xs] - $reach)}]
            set high [expr {min($high, [tcl::mathfunc::max {*}$xs] + $reach)}]
        }
        if {$low >= $high} {
            error "cts: the stacks of the pocket from [expr {$x_low / double($dbu)}] um leave no fed span"
        }
        lappend fed [list $x_low $x_high $y_low $y_high $low $high]
        puts [format "cts: pocket %.2f to %.2f um, y %.2f to %.2f um, clock cells kept in %.2f to %.2f um" \
            [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}] [expr {$y_low / double($dbu)}] \
            [expr {$y_high / double($dbu)}] [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
    }
}
proc clock_drivers {} {
    global block
    set drivers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
                lappend drivers [$iterm getInst]
            }
        }
    }
    return [lsort -unique $drivers]
}
proc unfed_clock_cells {fed} {
    set outside {}
    foreach inst [clock_drivers] {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        foreach pocket $fed {
            lassign $pocket x_low x_high y_low y_high low high
            if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high &&
                ($x < $low || $x + $width > $high)} {
                lappend outside [list $inst [expr {max($low, min($x, $high - $width))}] $y]
            }
        }
    }
    return $outside
}
set moved [unfed_clock_cells $fed]
foreach entry $moved {
    lassign $entry inst x y
    $inst setLocation $x $y
}
detailed_placement
set left [unfed_clock_cells $fed]
puts "cts: [llength $moved] clock cells moved into the fed span of their pocket, [llength $left] left outside"
foreach entry $left {
    puts "cts: outside the fed span: [[lindex $entry 0] getName]"
}

# Report the trees
estimate_parasitics -placement
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach corner {slow fast} {
        set times [lsort -real [lmap {pin corners} $pins {expr {[dict get $corners $corner] * 1e12}}]]
        puts [format "cts: %s %s insertion %.1f ps (%.1f to %.1f) over %d pins" $clock $corner \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times 0] [lindex $times end] [llength $times]]
    }
}

# Keep the tree before repair
write_db $build/cts/carluke_cps_tree.odb
