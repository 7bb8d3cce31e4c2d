# Scan chain check

# Run the body again under catch
# A Tcl error would otherwise end the run without a FAIL line.
if {![info exists ::check_body]} {
    set ::check_body 1
    if {[catch {source [info script]} message]} {
        puts [format "check_scan: %-14s FAIL  %s" run $message]
        exit 1
    }
    exit 0
}

set failures 0
proc judge {name passed detail} {
    puts [string trimright [format "check_scan: %-14s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]]
    if {!$passed} {
        incr ::failures
    }
}

proc sample {items} {
    if {![llength $items]} {
        return ""
    }
    return ": [join [lrange $items 0 2] {, }]"
}

proc give_up {detail} {
    judge run 0 $detail
    exit 1
}

# Read the database
if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
    give_up "CHECK_ODB is not set or not readable"
}
if {[catch {read_db $::env(CHECK_ODB)} message]} {
    give_up "cannot read $::env(CHECK_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$::env(CHECK_ODB) holds no block"
}
puts "check_scan: read $::env(CHECK_ODB)"

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB\d)} [master_of $inst]]
}

proc is_inverter {inst} {
    return [regexp {^(INV|CKINV)} [master_of $inst]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        return ""
    }
    return [lindex $inputs 0]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Trace a net back to an input port
# Clock gates are passed by their CLK pin, buffers and inverters by their input. The result is
# the port and the number of inversions, or an empty list when the trace ends elsewhere.
proc port_root {net {through_gates 0}} {
    set inversions 0
    set seen {}
    while {$net ne "NULL"} {
        if {[dict exists $seen [$net getName]]} {
            return {}
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] [expr {$inversions % 2}]]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {$through_gates && [string match ICG* [master_of $inst]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        if {[is_inverter $inst]} {
            incr inversions
        } elseif {![is_buffer $inst]} {
            return {}
        }
        set input [single_input $inst]
        if {$input eq ""} {
            return {}
        }
        set net [$input getNet]
    }
    return {}
}

# Memoize the clock root of each clock net
set clock_roots {}
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set name [$net getName]
    if {![dict exists $::clock_roots $name]} {
        dict set ::clock_roots $name [port_root $net 1]
    }
    return [dict get $::clock_roots $name]
}

# Collect the scan cells
set flops {}
set latches {}
set clock_gates {}
foreach inst [$block getInsts] {
    set master [master_of $inst]
    if {[string match SDF* $master]} {
        lappend flops $inst
    } elseif {[string match DLL* $master]} {
        lappend latches $inst
    } elseif {[string match ICG* $master]} {
        lappend clock_gates $inst
    }
}
judge scan-cells [expr {[llength $flops] > 0}] \
    "[llength $flops] scan flops, [llength $latches] latches, [llength $clock_gates] clock gates"
if {![llength $flops]} {
    give_up "no scan flops in the database"
}

# Check every flop's clock root
set bad_clocks {}
foreach inst [concat $flops $latches] {
    lassign [clock_root $inst] port
    if {$port ni {clk axi_aclk}} {
        lappend bad_clocks "[$inst getName] ($port)"
    }
}
judge clock-roots [expr {![llength $bad_clocks]}] \
    "[llength $bad_clocks] scan cells not clocked from clk or axi_aclk[sample $bad_clocks]"

# Check the scan enable pins
set enable_total 0
set enable_bad {}
foreach inst [concat $flops $clock_gates] {
    set net [[$inst findITerm SE] getNet]
    incr enable_total
    if {$net eq "NULL" || [port_root $net] ne {scan_en 0}} {
        lappend enable_bad [$inst getName]
    }
}
judge scan-enable [expr {![llength $enable_bad] && $enable_total > 0}] \
    "[expr {$enable_total - [llength $enable_bad]}] of $enable_total SE pins on scan_en[sample $enable_bad]"

# Find the scan output gates
# Each scan_out port is driven through buffers by an AND gate with scan_en on one input. The
# other input is where its chain must end.
set chain_count 16
set chain_ends {}
set gate_bad {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend gate_bad "scan_out\[$chain\] missing"
        continue
    }
    set net [$port getNet]
    set buffers 0
    set gate ""
    while {[set driver [driver_of $net]] ne ""} {
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            set gate $inst
            break
        }
        incr buffers
        set net [[single_input $inst] getNet]
    }
    if {$gate eq "" || ![string match AND2x* [master_of $gate]] || $buffers == 0} {
        lappend gate_bad "scan_out\[$chain\] not driven by an AND2 through its port buffer"
        continue
    }
    set enable_inputs 0
    set stage_input ""
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[port_root [$iterm getNet]] eq {scan_en 0}} {
            incr enable_inputs
        } else {
            set stage_input $iterm
        }
    }
    if {$enable_inputs != 1 || $stage_input eq ""} {
        lappend gate_bad "scan_out\[$chain\] gate [$gate getName] lacks scan_en or a chain input"
        continue
    }
    dict set chain_ends [pin_name $stage_input] $chain
}
judge scan-out-gates [expr {![llength $gate_bad]}] \
    "[dict size $chain_ends] of $chain_count outputs gated by scan_en[sample $gate_bad]"

# Find the next scan stage from a net
# The search passes buffers and inverters, which may also carry functional loads, and stops at
# scan inputs, latch inputs and scan output gates.
proc next_stages {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [master_of $inst]
            if {([string match SDF* $master] && $pin eq "SI") ||
                ([string match DLL* $master] && $pin eq "D") ||
                [dict exists $::chain_ends [pin_name $iterm]]} {
                lappend found [list $iterm $inversions]
            } elseif {[is_buffer $inst]} {
                lappend queue [list [output_net $inst] $inversions]
            } elseif {[is_inverter $inst]} {
                lappend queue [list [output_net $inst] [expr {$inversions + 1}]]
            }
        }
    }
    return $found
}

# Trace each chain
set in_chain {}
set lengths {}
set chain_stages {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set stages {}
    set inversions 0
    set problem ""
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        set problem "scan_in\[$chain\] has no net"
    } else {
        set net [$port getNet]
        set from "scan_in\[$chain\]"
        while {1} {
            set found [next_stages $net]
            if {[llength $found] != 1} {
                set problem "[llength $found] next stages after $from"
                break
            }
            lassign [lindex $found 0] iterm extra
            incr inversions $extra
            set inst [$iterm getInst]
            set key [pin_name $iterm]
            if {[dict exists $chain_ends $key]} {
                set end [dict get $chain_ends $key]
                if {$end != $chain} {
                    set problem "reaches scan_out\[$end\]"
                }
                break
            }
            if {[dict exists $in_chain [$inst getName]]} {
                set problem "[$inst getName] reached twice"
                break
            }
            dict set in_chain [$inst getName] $chain
            if {[string match SDF* [master_of $inst]]} {
                lappend stages [list flop $inst]
                incr inversions
                set net [[$inst findITerm QN] getNet]
            } else {
                lappend stages [list latch $inst]
                set net [[$inst findITerm Q] getNet]
            }
            set from [$inst getName]
        }
    }

    # Check the clock changes along the chain
    set length 0
    set latch_count 0
    set launch ""
    set pending {}
    foreach stage $stages {
        lassign $stage kind inst
        if {$kind eq "latch"} {
            incr latch_count
            lappend pending $inst
            continue
        }
        incr length
        if {$launch eq ""} {
            if {[llength $pending]} {
                append problem "; latch before the first flop"
            }
        } elseif {[lindex [clock_root $launch] 0] ne [lindex [clock_root $inst] 0]} {
            if {[llength $pending] != 1} {
                append problem "; [llength $pending] latches between [$launch getName] and [$inst getName]"
            } elseif {[clock_root [lindex $pending 0]] ne [clock_root $launch]} {
                append problem "; [[lindex $pending 0] getName] not on the tree of [$launch getName]"
            }
        } elseif {[llength $pending]} {
            append problem "; needless latch [[lindex $pending 0] getName]"
        }
        set launch $inst
        set pending {}
    }
    if {[llength $pending]} {
        append problem "; latch after the last flop"
    }
    lappend lengths $length
    dict set chain_stages $chain $stages
    set parity [expr {$inversions % 2 ? "inverting" : "non-inverting"}]
    judge "chain $chain" [expr {$problem eq "" && $length > 0}] \
        "$length flops, $latch_count latches, $parity[expr {$problem eq "" ? "" : ": [string trimleft $problem {; }]"}]"
}

# Check chain membership
set missing {}
foreach inst $flops {
    if {![dict exists $in_chain [$inst getName]]} {
        lappend missing [$inst getName]
    }
}
set loose {}
foreach inst $latches {
    if {![dict exists $in_chain [$inst getName]]} {
        lappend loose [$inst getName]
    }
}
judge membership [expr {![llength $missing] && ![llength $loose]}] \
    "[expr {[llength $flops] - [llength $missing]}] of [llength $flops] flops in a chain, [llength $loose] latches outside[sample [concat $missing $loose]]"

# Check the balance
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
judge balance [expr {$longest > 0 && $spread <= 5.0}] \
    [format "%d to %d flops a chain, spread %.2f%% (allowed 5%%)" $shortest $longest $spread]

# Check the chain ends against the synchronizer first stages
# The reset registers sample rst_n and axi_aresetn from outside the block, so they are the first
# stage of each domain's reset synchronization. The name pattern comes from cps_reset_register.
set first_stage_pattern {*_reset.reset_q*}
set first_stages {}
foreach inst $flops {
    if {[string match $first_stage_pattern [$inst getName]]} {
        lappend first_stages [$inst getName]
    }
}
set ends_bad {}
dict for {chain stages} $chain_stages {
    for {set index [expr {[llength $stages] - 1}]} {$index >= 0} {incr index -1} {
        lassign [lindex $stages $index] kind inst
        if {$kind eq "flop"} {
            if {[$inst getName] in $first_stages} {
                lappend ends_bad "chain $chain ends on [$inst getName]"
            }
            break
        }
    }
}
judge chain-ends [expr {[llength $first_stages] == 2 && ![llength $ends_bad]}] \
    "[llength $first_stages] first stages match $first_stage_pattern (expected 2), [llength $ends_bad] chain ends on one[sample $ends_bad]"

if {$failures} {
    puts "check_scan: FAIL ($failures failed)"
    exit 1
}
puts "check_scan: PASS"
