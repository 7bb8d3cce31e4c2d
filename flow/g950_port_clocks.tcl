# Release 2.0: delay the clock of port registers that the extraction finds early
#
# The port budgets of the SDC count from the mean insertion of each clock's registers, and the own
# clock check (scripts/check_clocks.tcl) holds every register on a port path within 30 ps of that
# mean at SS. The tree stage balances on estimated wires. On the extraction of run s26 the control
# registers on the free taps came 20 to 35 ps earlier against the mean than the estimate had them,
# and the lists 11 to 15 ps later, so that nine port registers stood 30.8 to 36.3 ps ahead of the
# mean after routing, where the tree stage had them from -6.5 to +16.1 ps.
#
# This step runs in the timing ECO, on the route's extraction, before the timing repair. It finds
# the registers on port paths as the clock check does (fan-out of the inputs, fan-in of the
# outputs, enabled arcs only, in func), measures their late arrival at SS against the mean of the
# registers of the same clock, and puts a string of BUFx2 ahead of the clock pin of each register
# more than PORT_CLOCK_EARLY ps ahead. Each buffer is counted as PORT_CLOCK_STEP ps. The leaf net
# that loses the pin loses its wires, and the incremental global route of the ECO routes it and
# the new nets again. The timing repair that follows sees the new arrivals.

proc port_clock_registers {clock} {
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            continue
        }
        dict set registers [get_full_name $cell] $pin
    }
    return $registers
}

# Late arrival of the rising edge at SS, in ps
proc port_clock_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
        return ""
    }
    return [expr {[sta::time_ui_sta $late] * 1e12}]
}

proc port_clock_offsets {} {
    # Registers of each clock and their mean
    set clock_of {}
    set sums {}
    set counts {}
    foreach clock {core_clk axi_clk} {
        dict for {name pin} [port_clock_registers $clock] {
            if {[dict exists $clock_of $name]} {
                error "port_clocks: $name is on more than one clock"
            }
            set time [port_clock_arrival $pin]
            if {$time eq ""} {
                error "port_clocks: no arrival at $name"
            }
            dict set clock_of $name [list $clock $time $pin]
            dict incr counts $clock
            dict set sums $clock [expr {([dict exists $sums $clock] ? [dict get $sums $clock] : 0.0) + $time}]
        }
    }
    set means [dict map {clock sum} $sums {expr {$sum / [dict get $counts $clock]}}]
    # Registers on port paths
    set ports {}
    foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs enabled] {
        dict set ports [get_full_name [get_cells -of_objects $pin]] input
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell]} {
            dict set ports [get_full_name $cell] output
        }
    }
    set offsets {}
    dict for {name side} $ports {
        if {![dict exists $clock_of $name]} {
            continue
        }
        lassign [dict get $clock_of $name] clock time pin
        dict set offsets $name [list $clock [expr {$time - [dict get $means $clock]}] $side $pin]
    }
    return [list $means $offsets]
}

proc port_clock_report {label} {
    lassign [port_clock_offsets] means offsets
    dict for {clock mean} $means {
        set values {}
        dict for {name entry} $offsets {
            if {[lindex $entry 0] eq $clock} {
                lappend values [lindex $entry 1]
            }
        }
        if {![llength $values]} {
            error "port_clocks: no register on a port path of $clock"
        }
        puts [format "port_clocks: %s, %s mean %.1f ps, %d port registers from %+.1f to %+.1f ps of it" \
            $label $clock $mean [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    return $offsets
}

# Delay the early port registers; returns the number of buffers added
proc delay_port_clocks {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set early $::env(PORT_CLOCK_EARLY)
    set step $::env(PORT_CLOCK_STEP)
    set offsets [port_clock_report "before"]
    set added 0
    set delayed 0
    dict for {name entry} $offsets {
        lassign $entry clock offset side pin
        if {$offset >= -$early} {
            continue
        }
        set count [expr {min(3, int(ceil((-$offset - $early / 2.0) / $step)))}]
        set iterm [sta::sta_to_db_pin $pin]
        set flop [$iterm getInst]
        set source [$iterm getNet]
        if {[$source getWire] ne "NULL"} {
            odb::dbWire_destroy [$source getWire]
        }
        $iterm disconnect
        for {set index 0} {$index < $count} {incr index} {
            set buffer [odb::dbInst_create $block $master port_clock_$added]
            set net [odb::dbNet_create $block port_clock_${added}_net]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $net
            $buffer setLocation {*}[$flop getLocation]
            $buffer setPlacementStatus PLACED
            set source $net
            incr added
        }
        $iterm connect $source
        incr delayed
        puts [format "port_clocks: %s (%s, %s) at %+.1f ps, %d buffers" $name $side $clock $offset $count]
    }
    puts "port_clocks: $added buffers ahead of $delayed port registers"
    return $added
}
