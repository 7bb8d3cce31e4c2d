# Clock tree insertion and balance

# Limits in ps
# The two trees' register means, because the register copy and status paths cross every cycle
set mean_gap_limit 30.0
# Registers on port paths against their tree's mean, because the port budgets count from it
set port_window 30.0
# Clock pin slew, which applies at the typical corner
set typical_slew_limit 60.0

set clocks {core_clk axi_clk}

set failures 0
proc judge {name passed detail} {
    puts [format "check_clocks: %-16s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
    if {!$passed} {
        incr ::failures
    }
}
proc stop {reason} {
    puts "check_clocks: FAIL  $reason"
    exit 1
}
proc examples {names} {
    if {![llength $names]} {
        return ""
    }
    return " ([join [lrange $names 0 1] {, }])"
}

# Pick the corner
if {![info exists ::env(CHECK_CORNER)] || $::env(CHECK_CORNER) ni {slow fast}} {
    stop "CHECK_CORNER must be slow or fast"
}
set corner $::env(CHECK_CORNER)
set library_variable [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
set spef_variable [dict get {slow CHECK_SPEF_SLOW fast CHECK_SPEF_FAST} $corner]
foreach name [list CHECK_ODB FLOW_HOME $library_variable] {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set libraries [concat $::env($library_variable) \
    [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib]]
set spef ""
if {[info exists ::env($spef_variable)] && $::env($spef_variable) ne ""} {
    set spef $::env($spef_variable)
}
foreach file [concat [list $::env(CHECK_ODB) $spef] $libraries] {
    if {$file eq ""} continue
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}

# Load the corner's libraries and the database
puts "check_clocks: $corner corner, [llength $libraries] libraries from $library_variable"
foreach file $libraries {
    read_liberty $file
}
puts "check_clocks: reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Check that every cell has a timing model
set macro_masters {}
set missing {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}
set used {}
foreach inst [$block getInsts] {
    dict set used [[$inst getMaster] getName] 1
}
foreach name [dict keys $used] {
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    if {[sta::find_liberty_cell $name] eq "NULL"} {
        lappend missing $name
    }
}
judge libraries [expr {![llength $missing]}] \
    "[dict size $used] masters in use, [llength $missing] without a $corner model[examples $missing]"

# Read the functional constraints
# The flag makes the constraints propagate the clocks, as they do once the tree is built. They are
# read from the flow's project folder, which for release 2.0 is its source copy, while the files
# that they source are found from the checkout.
cd [file dirname [file dirname [file normalize [info script]]]]
set constraints $::env(PROJECT_DIR)/constraints/func.sdc
if {![file readable $constraints]} {
    stop "no $constraints"
}
set ::clock_tree_built 1
read_sdc $constraints
puts "check_clocks: constraints $constraints"

# Load the parasitics
if {$spef ne ""} {
    puts "check_clocks: reading $spef"
    read_spef $spef
} else {
    puts "check_clocks: note: $spef_variable is not set, so wires are estimated from the placement with the platform's RC"
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}

# Index the register clock pins
set registers {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    dict set registers $pin [expr {[get_property $cell ref_name] in $macro_masters ? "sram" : "register"}]
}
puts "check_clocks: [dict size $registers] register and SRAM clock pins"

# Trace a tree from its port
# Returns {pin {kind buffers}} for every clock pin of a register, SRAM or clock gate, and for any
# other pin that the clock reaches, with the number of buffers and inverters from the port.
proc trace_tree {clock} {
    set sinks {}
    set front {}
    foreach source [get_property [get_clocks $clock] sources] {
        lappend front [list $source 0]
    }
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry driver buffers
            dict set ::tree_drivers [get_full_name $driver] $clock
            set loads [$driver connected_pin_iterator]
            while {[$loads has_next]} {
                set pin [$loads next]
                if {![$pin is_load] || [$pin is_top_level_port]} continue
                if {[dict exists $::registers $pin]} {
                    dict set sinks $pin [list [dict get $::registers $pin] $buffers]
                    continue
                }
                set cell [get_cells -of_objects $pin]
                set model [get_lib_cells -of_objects $cell]
                set outputs [get_pins -of_objects $cell -filter "direction == output"]
                if {[$model is_buffer] || [$model is_inverter]} {
                    foreach output $outputs {
                        lappend next [list $output [expr {$buffers + 1}]]
                    }
                } elseif {[string match ICG* [get_property $cell ref_name]]} {
                    dict set sinks $pin [list gate $buffers]
                    foreach output $outputs {
                        lappend next [list $output $buffers]
                    }
                } else {
                    dict set sinks $pin [list other $buffers]
                }
            }
            $loads finish
        }
        set front $next
    }
    return $sinks
}

# Insertion delay of a rising clock edge
# The early and late arrivals differ only by the derates, so their midpoint is taken.
proc insertion {clock pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] ||
        abs($early) > 1e6 || abs($late) > 1e6} {
        return ""
    }
    set edge [[sta::find_clock $clock] time rise]
    expr {(([sta::time_ui_sta $early] + [sta::time_ui_sta $late]) / 2 - $edge) * 1e12}
}

proc summary {times} {
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    format "%5d pins, mean %6.1f ps (%6.1f to %6.1f), spread %5.1f ps" [llength $times] $mean \
        [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]
}

# Measure each tree
set tree_drivers {}
set arrival {}
set clock_of {}
set worst_slew 0.0
set worst_slew_pin ""
foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        stop "the constraints define no clock $clock"
    }
    puts "check_clocks: tracing $clock"
    set sinks [trace_tree $clock]
    set times [dict create register {} sram {} gate {}]
    set depths {}
    set bare {}
    set strays {}
    set unknown {}
    dict for {pin entry} $sinks {
        lassign $entry kind buffers
        if {$kind eq "other"} {
            lappend strays [get_full_name $pin]
            continue
        }
        if {$kind eq "register"} {
            lappend depths $buffers
            if {$buffers == 0} {
                lappend bare [get_full_name $pin]
            }
        }
        set time [insertion $clock $pin]
        if {$time eq ""} {
            lappend unknown [get_full_name $pin]
            continue
        }
        dict lappend times $kind $time
        dict set arrival $pin $time
        dict set clock_of $pin $clock
        set slew [sta::time_ui_sta [get_property $pin slew_max]]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_slew_pin [get_full_name $pin]
        }
    }

    # Judge the tree
    # A tree is taken as built when a buffer stands between the port and every register.
    set register_count [llength $depths]
    set propagated [[sta::find_clock $clock] is_propagated]
    set depths [lsort -integer $depths]
    judge "$clock tree" [expr {$propagated && $register_count && ![llength $bare] && ![llength $strays]}] \
        [format "%d registers behind %s buffers, %d without a buffer%s, %d other loads%s" \
            $register_count [expr {$register_count ? "[lindex $depths 0] to [lindex $depths end]" : "no"}] \
            [llength $bare] [examples $bare] [llength $strays] [examples $strays]]
    judge "$clock arrivals" [expr {![llength $unknown]}] \
        "[llength $unknown] clock pins without an arrival[examples $unknown]"
    foreach {kind label} {register registers sram SRAMs gate "clock gates"} {
        set values [dict get $times $kind]
        if {[llength $values]} {
            puts "check_clocks: $clock [format %-12s $label] [summary $values]"
        } else {
            puts "check_clocks: $clock [format %-12s $label] none"
        }
    }
    set register_times [dict get $times register]
    if {![llength $register_times]} {
        stop "$clock reaches no register with an arrival"
    }
    dict set mean $clock [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
}

# Check that every tree net has parasitics
# Unloaded drivers elsewhere are listed as well, so only the tree's own drivers are judged.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare_nets {}
set listed 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) } $line -> count]} {
        incr listed $count
    } elseif {[string trim $line] ne ""} {
        set name [string map {\\ ""} [string trim $line]]
        if {[dict exists $tree_drivers $name]} {
            lappend bare_nets $name
        }
    }
}
judge parasitics [expr {[regexp {Found \d+ unannotated} $annotation] && ![llength $bare_nets]}] \
    "[dict size $tree_drivers] tree drivers, [llength $bare_nets] without parasitics[examples $bare_nets], $listed unannotated in all"

# Compare the tree means
set gap [expr {[dict get $mean core_clk] - [dict get $mean axi_clk]}]
judge "tree means" [expr {abs($gap) <= $mean_gap_limit}] \
    [format "core_clk %.1f ps, axi_clk %.1f ps, %+.1f ps apart at %s (at most %.0f ps)" \
        [dict get $mean core_clk] [dict get $mean axi_clk] $gap $corner $mean_gap_limit]

# Find the registers on port paths
# Fan-out and fan-in follow only enabled timing arcs, so the held scan paths are not counted.
puts "check_clocks: tracing the port paths"
set clock_pin_of {}
dict for {pin kind} $registers {
    if {$kind eq "register"} {
        dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
    }
}
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs enabled] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_pin_of $name]} {
        dict set port_registers [dict get $clock_pin_of $name] input
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
    if {[dict exists $registers $pin] && [dict get $registers $pin] eq "register"} {
        dict set port_registers $pin output
    }
}

# Judge the port registers against their tree's mean
foreach clock $clocks {
    set offsets {}
    set worst 0.0
    set worst_pin none
    dict for {pin side} $port_registers {
        if {![dict exists $clock_of $pin] || [dict get $clock_of $pin] ne $clock} continue
        set offset [expr {[dict get $arrival $pin] - [dict get $mean $clock]}]
        lappend offsets $offset
        if {abs($offset) >= abs($worst)} {
            set worst $offset
            set worst_pin "[get_full_name $pin] ($side)"
        }
    }
    if {![llength $offsets]} {
        judge "$clock ports" 0 "no register on a port path found"
        continue
    }
    judge "$clock ports" [expr {abs($worst) <= $port_window}] \
        [format "%d port registers from %+.1f to %+.1f ps of the mean, worst %s (within %.0f ps)" \
            [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
            $worst_pin $port_window]
}

# Bound the typical clock pin slew
# The limit applies at the typical corner, which has no run of its own. An SS figure within it
# meets it, and an FF figure above it misses it, because the typical slew lies between the two.
set worst_slew [expr {$worst_slew * 1e12}]
set slew_text [format "worst clock pin slew at %s %.1f ps (%s), typical limit %.0f ps" \
    $corner $worst_slew $worst_slew_pin $typical_slew_limit]
if {$corner eq "fast"} {
    judge "slew bound" [expr {$worst_slew <= $typical_slew_limit}] "$slew_text, FF is a lower bound"
} elseif {$worst_slew <= $typical_slew_limit} {
    judge "slew bound" 1 "$slew_text, SS is an upper bound"
} else {
    puts "check_clocks: note: $slew_text, SS is only an upper bound, so the typical figure is not judged"
}

if {$failures} {
    puts "check_clocks: $failures checks failed"
    exit 1
}
puts "check_clocks: all checks passed"
