# ECO 1 patch on the release 1.0 database

set build $::env(BUILD_DIR)
set base $::env(ECO1_BASE)
set prefix eco1_
set_thread_count $::env(NUM_CORES)
file mkdir $build/patch $build/scan_stitch

read_db $base/final/carluke_cps.odb
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/layers.tcl

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc split_pin {text} {
    set cut [string last / $text]
    list [string range $text 0 [expr {$cut - 1}]] [string range $text [expr {$cut + 1}] end]
}

# Read the plan of scripts/eco_cones.py
set registers {}
set gates {}
set endpoints {}
set channel [open $build/patch/plan.txt]
while {[gets $channel line] >= 0} {
    set words [split $line " "]
    switch [lindex $words 0] {
        register { lappend registers [lrange $words 1 end] }
        gate { lappend gates [lrange $words 1 end] }
        endpoint { lappend endpoints [lrange $words 1 end] }
        default { error "eco1_patch: unknown plan line '$line'" }
    }
}
close $channel
puts "eco1_patch: plan of [llength $registers] registers, [llength $gates] gates, [llength $endpoints] endpoints"

# Note the places of the release cells and the pins of every net
set places {}
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    }
}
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
set release_count [dict size $places]

# Open the placement and the global route
remove_fillers
global_route -start_incremental

# Create the new registers as scan flops
set new_insts {}
set new_names {}
set net_count 0
proc new_net {} {
    global block prefix net_count
    set net [odb::dbNet_create $block ${prefix}net_$net_count]
    incr net_count
    return $net
}
set domains {}
foreach register $registers {
    lassign $register name master domain
    if {![regsub {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $master {SDFH\1} twin]} {
        error "eco1_patch: $name is a $master, which has no scan twin"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco1_patch: register $name is already in the database"
    }
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    [$flop findITerm QN] connect [new_net]
    lappend new_insts $flop
    dict set new_names $name 1
    dict set domains $name $domain
}

# Create the new gates
set plan_gates {}
foreach gate $gates {
    set name [lindex $gate 0]
    set master [$db findMaster [lindex $gate 1]]
    if {$master eq "NULL"} {
        error "eco1_patch: no cell [lindex $gate 1] for $name"
    }
    set inst [odb::dbInst_create $block $master $prefix[regsub -all {[^A-Za-z0-9_.]} $name _]]
    if {$inst eq "NULL"} {
        error "eco1_patch: cannot create the gate of $name"
    }
    dict set plan_gates $name $inst
    lappend new_insts $inst
    dict set new_names [$inst getName] 1
}

# Find the net of a plan reference
proc plan_net {reference} {
    global block plan_gates
    lassign [split $reference :] kind
    set text [string range $reference [expr {[string length $kind] + 1}] end]
    switch $kind {
        port {
            set bterm [$block findBTerm $text]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco1_patch: no net on port $text"
            }
            return [$bterm getNet]
        }
        pin - register {
            lassign [split_pin $text] name pin
            set inst [$block findInst $name]
        }
        gate {
            lassign [split_pin $text] name pin
            set inst [dict get $plan_gates $name]
        }
        default {
            error "eco1_patch: bad reference $reference"
        }
    }
    if {$inst eq "NULL"} {
        error "eco1_patch: no instance for $reference"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco1_patch: no pin for $reference"
    }
    if {[$iterm getNet] eq "NULL"} {
        if {$kind ne "gate"} {
            error "eco1_patch: $reference has no net"
        }
        $iterm connect [new_net]
    }
    return [$iterm getNet]
}

# Connect the gates' inputs
foreach gate $gates {
    set inst [dict get $plan_gates [lindex $gate 0]]
    foreach connection [lrange $gate 2 end] {
        set cut [string first = $connection]
        set pin [string range $connection 0 [expr {$cut - 1}]]
        [$inst findITerm $pin] connect [plan_net [string range $connection [expr {$cut + 1}] end]]
    }
}

# Connect the endpoints
# A changed endpoint leaves its old net, whose driver may then drive nothing.
set old_nets {}
set changed {}
foreach endpoint $endpoints {
    lassign $endpoint kind target reference
    set net [plan_net $reference]
    if {[string match port:* $target]} {
        set port_net [[$block findBTerm [string range $target 5 end]] getNet]
        set buffer [[driver_of $port_net] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            error "eco1_patch: $target is not driven by a port buffer"
        }
        set iterm [$buffer findITerm A]
    } else {
        lassign [split_pin $target] name pin
        set iterm [[$block findInst $name] findITerm $pin]
    }
    if {[$iterm getNet] ne "NULL"} {
        lappend old_nets [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    if {$kind eq "changed"} {
        lappend changed $target
    }
}

# Remove the gates that drive nothing now
set removed {}
while {[llength $old_nets]} {
    set old_nets [lassign $old_nets net]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
        continue
    }
    set inst [[driver_of $net] getInst]
    if {[regexp {^(SDF|DLL|ICG|fakeram|TIE)} [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend old_nets [$iterm getNet]
        }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "eco1_patch: [llength $changed] endpoints rewired, [llength $removed] release cells removed"

# Place each new cell where its nets pull it
# An input pulls towards its driver and an output towards its loads. New cells start
# unplaced and take part once a neighbour has a place, so the passes spread out from the
# release logic.
set targets {}
proc place_of {inst} {
    global targets
    if {[dict exists $targets [$inst getName]]} {
        return [dict get $targets [$inst getName]]
    }
    if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
        return [centre $inst]
    }
    return ""
}
for {set pass 0} {$pass < 30} {incr pass} {
    set next {}
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set points {}
            if {[$iterm isInputSignal]} {
                set driver [driver_of $net]
                if {$driver ne ""} {
                    lappend points [place_of [$driver getInst]]
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            } else {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        lappend points [place_of [$load getInst]]
                    }
                }
            }
            foreach point $points {
                if {$point ne ""} {
                    lappend xs [lindex $point 0]
                    lappend ys [lindex $point 1]
                }
            }
        }
        if {[llength $xs]} {
            dict set next [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
    set targets $next
}
foreach inst $new_insts {
    if {![dict exists $targets [$inst getName]]} {
        error "eco1_patch: [$inst getName] has no placed neighbour"
    }
    lassign [dict get $targets [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Trace a clock net to its port
# The result is the port and whether a clock gate lies on the way. Only buffers and inverters
# are passed, as in the tree that the release built.
proc clock_source {net} {
    set gated 0
    while {1} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gated]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list "" $gated]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB\d)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list "" $gated]
        }
    }
}
set port_of_domain {core clk axi axi_aclk}

# Collect the ungated leaves of each tree
set leaves {}
set widest 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $domains [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set name [$net getName]
    if {![dict exists $leaves $name]} {
        lassign [clock_source $net] port gated
        dict set leaves $name [list $port $gated 0 {} 0]
    }
    set entry [dict get $leaves $name]
    lset entry 2 [expr {[lindex $entry 2] + 1}]
    lset entry 3 [concat [lindex $entry 3] [list [centre $inst]]]
    dict set leaves $name $entry
    set widest [expr {max($widest, [lindex $entry 2])}]
}

# Clock each new flop from the nearest ungated leaf of its domain
# The distance is that to the leaf's nearest sink, where its wire already runs. A leaf takes no
# more sinks than the widest leaf of the tree already has, and at most four new ones, so that the
# delay to its release sinks changes little.
# A flop whose leaf has no sink within LEAF_REACH of it moves to that sink, and its data wires
# grow instead of the leaf. In trial eco1-2 the flops stayed at their logic, up to 89 um from
# their leaf's nearest sink; the extended leaves clocked them up to 107 ps after the flops that
# feed them, and their scan and data inputs missed hold by up to 71.9 ps at FF. Within 10 um a
# leaf wire adds about 1 ps.
set reach [expr {10 * [$block getDbUnitsPerMicron]}]
set clock_report {}
foreach register $registers {
    lassign $register name master domain
    set flop [$block findInst $name]
    lassign [dict get $targets $name] x y
    set best ""
    set best_distance 0
    set best_point {}
    dict for {leaf entry} $leaves {
        lassign $entry port gated sinks points taken
        if {$port ne [dict get $port_of_domain $domain] || $gated || $sinks >= $widest || $taken >= 4} {
            continue
        }
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
                set best_point $point
            }
        }
    }
    if {$best eq ""} {
        error "eco1_patch: no ungated $domain leaf with room for $name"
    }
    [$flop findITerm CLK] connect [$block findNet $best]
    set moved_by 0
    if {$best_distance > $reach} {
        lassign $best_point x y
        set master [$flop getMaster]
        $flop setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        dict set targets $name [list $x $y]
        set moved_by $best_distance
        set best_distance 0
    }
    set entry [dict get $leaves $best]
    lset entry 2 [expr {[lindex $entry 2] + 1}]
    lset entry 3 [concat [lindex $entry 3] [list [list $x $y]]]
    lset entry 4 [expr {[lindex $entry 4] + 1}]
    dict set leaves $best $entry
    lappend clock_report [format "%s %s %s %.1f %.1f" $name $domain $best [expr {double($best_distance) / [$block getDbUnitsPerMicron]}] \
        [expr {double($moved_by) / [$block getDbUnitsPerMicron]}]]
}
set pulled [llength [lsearch -all -regexp $clock_report { [1-9][0-9.]*$}]]
puts "eco1_patch: $pulled new flops moved to their leaf's nearest sink, more than 10 um from their logic"

# Check the domain and driver of every new clock pin
# A flop on a gated leaf would miss the edges that clear it while the gate is shut, and one
# on the other tree would sit in the wrong domain.
foreach register $registers {
    lassign $register name master domain
    set net [[[$block findInst $name] findITerm CLK] getNet]
    lassign [clock_source $net] port gated
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "eco1_patch: clock pin of $name is not driven by a tree buffer"
    }
    if {$gated} {
        error "eco1_patch: $name is on [$net getName], a leaf behind a clock gate"
    }
    if {$port ne [dict get $port_of_domain $domain]} {
        error "eco1_patch: $name belongs to $domain but is clocked from '$port'"
    }
}
puts "eco1_patch: [llength $registers] new flops on ungated leaves of their own tree"

# Read the release chains
set chains {}
set chain -1
set channel [open $base/scan_stitch/chains.txt]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> chain]} {
        dict set chains $chain {}
    } elseif {[regexp {^  (flop|latch) (\S+)(?: (\S+))?$} $line -> kind name domain]} {
        dict lappend chains $chain [list $kind $name $domain]
    }
}
close $channel

# Insert each new flop between two neighbours of its own domain
# Inside a segment of one domain the chain needs no lockup latch. The segment that adds the
# least wire is taken, in a chain that then stays within 12 flops of the shortest (1.8%, against
# the 5% allowed), so the chains stay balanced whichever domain takes the new flops. The domain
# with fewer segments goes first, because its flops have fewer places to go.
set lengths {}
dict for {chain items} $chains {
    dict set lengths $chain [llength [lsearch -all -index 0 $items flop]]
}
set added {}
dict for {chain items} $chains {
    dict set added $chain 0
}
set segments {}
dict for {chain items} $chains {
    for {set index 0} {$index < [llength $items] - 1} {incr index} {
        lassign [lindex $items $index] kind_a name_a domain_a
        lassign [lindex $items [expr {$index + 1}]] kind_b name_b domain_b
        if {$kind_a eq "flop" && $kind_b eq "flop" && $domain_a eq $domain_b} {
            dict incr segments $domain_a
        }
    }
}
set order [lsort -command {apply {{a b} {
    global segments
    set count_a [dict get $segments [lindex $a 2]]
    set count_b [dict get $segments [lindex $b 2]]
    expr {$count_a != $count_b ? $count_a - $count_b : [string compare [lindex $a 0] [lindex $b 0]]}
}}} $registers]
set positions {}
foreach register $order {
    lassign $register name master domain
    lassign [dict get $targets $name] x y
    set best ""
    set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
    dict for {chain items} $chains {
        if {[dict get $lengths $chain] + 1 > $shortest + 12} {
            continue
        }
        for {set index 0} {$index < [llength $items] - 1} {incr index} {
            lassign [lindex $items $index] kind_a name_a domain_a
            lassign [lindex $items [expr {$index + 1}]] kind_b name_b domain_b
            if {$kind_a ne "flop" || $kind_b ne "flop" || $domain_a ne $domain || $domain_b ne $domain} {
                continue
            }
            foreach flop_name [list $name_a $name_b] {
                if {![dict exists $positions $flop_name]} {
                    dict set positions $flop_name [place_of [$block findInst $flop_name]]
                }
            }
            lassign [dict get $positions $name_a] xa ya
            lassign [dict get $positions $name_b] xb yb
            set cost [expr {abs($xa - $x) + abs($ya - $y) + abs($x - $xb) + abs($y - $yb) \
                - abs($xa - $xb) - abs($ya - $yb)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $chain $index $name_a $name_b]
            }
        }
    }
    if {$best eq ""} {
        error "eco1_patch: no $domain segment left for $name"
    }
    lassign $best cost chain index name_a name_b
    set flop [$block findInst $name]
    set launch [$block findInst $name_a]
    set capture [$block findInst $name_b]

    # Check that the segment is wired as listed
    set scan_input [$capture findITerm SI]
    set source [$scan_input getNet]
    set net $source
    while {[set driver [driver_of $net]] ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne [[$launch findITerm QN] getNet]} {
        error "eco1_patch: SI of $name_b is not fed by $name_a as chain $chain lists"
    }

    # Rewire the segment through the new flop
    [$flop findITerm SI] connect $source
    [$flop findITerm SE] connect [[$launch findITerm SE] getNet]
    $scan_input disconnect
    $scan_input connect [[$flop findITerm QN] getNet]
    dict set chains $chain [linsert [dict get $chains $chain] [expr {$index + 1}] [list flop $name $domain]]
    dict set positions $name [list $x $y]
    dict incr added $chain
    dict incr lengths $chain
}

# Write the chain list of the ECO
set channel [open $build/scan_stitch/chains.txt w]
set lengths {}
dict for {chain items} $chains {
    puts $channel "chain $chain scan_in\[$chain\]"
    set length 0
    foreach item $items {
        lassign $item kind name domain
        if {$kind eq "flop"} {
            puts $channel "  flop $name $domain"
            incr length
        } else {
            puts $channel "  latch $name"
        }
    }
    puts $channel "  scan_out\[$chain\]"
    lappend lengths $length
}
close $channel
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "eco1_patch: new flops a chain [dict values $added]"
puts [format "eco1_patch: chain lengths %d to %d, spread %.2f%%" $shortest $longest \
    [expr {100.0 * ($longest - $shortest) / $longest}]]

# Legalize the new cells alone
# Every release cell is locked, so that its wires stay valid, and the new cells go into the
# free sites nearest their targets.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the release cells that moved
set moved {}
dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [concat [$inst getLocation] [$inst getOrient]] ne $place} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "eco1_patch: [llength $moved] release cells moved, e.g. [lrange $moved 0 4]"
}

# Clear the wires of every new or changed net
set rerouted {}
set created 0
dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name]} {
        incr created
    } elseif {[dict get $pins_before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
puts "eco1_patch: $created nets created, [llength $rerouted] nets to route"

# Route the changed nets globally
set route_options {}
if {$::env(GRT_RESISTANCE_AWARE)} {
    lappend route_options -resistance_aware
}
global_route -end_incremental -allow_congestion -congestion_iterations 50 -verbose {*}$route_options

# Write the figures of the patch
set channel [open $build/patch/figures.txt w]
puts $channel "cells_added [llength $new_insts]"
puts $channel "cells_removed [llength $removed]"
puts $channel "cells_moved [llength $moved]"
puts $channel "flops_added [llength $registers]"
puts $channel "gates_added [llength $gates]"
puts $channel "endpoints_changed [llength $changed]"
puts $channel "nets_created $created"
puts $channel "nets_to_route [llength $rerouted]"
puts $channel "flops_a_chain [dict values $added]"
puts $channel "chain_lengths $lengths"
close $channel
set channel [open $build/patch/removed.txt w]
puts $channel [join $removed "\n"]
close $channel
set channel [open $build/patch/clocks.txt w]
puts $channel [join $clock_report "\n"]
close $channel
set channel [open $build/patch/rerouted.txt w]
puts $channel [join [lsort $rerouted] "\n"]
close $channel

write_db $build/patch/carluke_cps.odb

# Write the netlist without physical-only cells, for the check against the ECO's netlist
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $build/patch/carluke_cps.v
