# BIST collar check

# Run the body again under catch
# A Tcl error would otherwise end the run without a FAIL line.
if {![info exists ::check_body]} {
    set ::check_body 1
    if {[catch {source [info script]} message]} {
        puts [format "check_collar: %-20s FAIL  %s" run $message]
        exit 1
    }
    exit 0
}

set failures 0
proc judge {name passed detail} {
    puts [string trimright [format "check_collar: %-20s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]]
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

# Read the libraries
# Without the flow's SLOW_LIB_FILES, the SS views of the two threshold voltages in use are read.
suppress_message STA 1212
if {[info exists ::env(SLOW_LIB_FILES)]} {
    set libraries $::env(SLOW_LIB_FILES)
} elseif {[info exists ::env(FLOW_HOME)]} {
    set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set libraries [lsort [glob -nocomplain $library_dir/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*]]
    lappend libraries $library_dir/fakeram_256x64.lib
} else {
    give_up "neither SLOW_LIB_FILES nor FLOW_HOME is set"
}
if {[llength $libraries] < 2 || [llength [lsearch -all $libraries */fakeram_256x64.lib]] != 1} {
    give_up "expected cell libraries and fakeram_256x64.lib, got: $libraries"
}
foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
        give_up "cannot read $library: $message"
    }
}
puts "check_collar: read [llength $libraries] libraries"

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
puts "check_collar: read $::env(CHECK_ODB)"

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_register {inst} {
    return [string match SDF* [master_of $inst]]
}

proc bank_of {name} {
    if {[regexp {gen_bank\\?\[(\d+)\\?\]} $name -> bank]} {
        return $bank
    }
    return ""
}

# Find the cell behind a net
# Buffers and inverters are passed, because hold repair adds them on both sides of a mux. The
# result is the first other cell, or an empty string at a port or an undriven net.
set sources {}
proc source_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    set key [$net getName]
    if {[dict exists $::sources $key]} {
        return [dict get $::sources $key]
    }
    set found ""
    set seen {}
    while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
        dict set seen [$net getName] 1
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB\d|INV|CKINV)} [master_of $inst]]} {
            set found $inst
            break
        }
        set next NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    dict set ::sources $key $found
    return $found
}

# Sort the inputs of a cell into select inputs and other sources
proc inputs_of {inst bank} {
    set result [dict create select 0 foreign {} cells {}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set source [source_of [$iterm getNet]]
        if {$source ne "" && [dict exists $::select_bank $source]} {
            if {[dict get $::select_bank $source] == $bank} {
                dict incr result select
            } else {
                dict lappend result foreign [$source getName]
            }
        } else {
            dict lappend result cells $source
        }
    }
    return $result
}

# Collect the banks and their collar select flops
set srams {}
set unnamed {}
set select_bank {}
set select_of {}
foreach inst [$block getInsts] {
    set bank [bank_of [$inst getName]]
    if {[master_of $inst] eq "fakeram_256x64"} {
        if {$bank eq ""} {
            lappend unnamed [$inst getName]
        } else {
            dict set srams $bank $inst
        }
    } elseif {[string match *bist_select_q* [$inst getName]] && [is_register $inst]} {
        if {$bank eq ""} {
            lappend unnamed [$inst getName]
        } else {
            dict set select_bank $inst $bank
            dict lappend select_of $bank $inst
        }
    }
}
set unpaired $unnamed
for {set bank 0} {$bank < 16} {incr bank} {
    if {![dict exists $srams $bank] || ![dict exists $select_of $bank] || [llength [dict get $select_of $bank]] != 1} {
        lappend unpaired $bank
    }
}
judge banks [expr {[dict size $srams] == 16 && [dict size $select_bank] == 16 && ![llength $unpaired]}] \
    "[dict size $srams] fakeram_256x64, [dict size $select_bank] select flops, [llength $unpaired] unpaired[sample $unpaired]"
if {![dict size $srams]} {
    give_up "no fakeram_256x64 in the database"
}

# Check one collar mux in front of every SRAM input
# Synthesis maps each collar mux to two cells. An AOI21 drives the SRAM pin (through buffers at
# most) and takes the select on one AND input and one side's register on the other. Its OR input
# is an AND2 of the other side's register and the opposite select. Both cells take the select and
# together they are the one mux. Anything else between the registers and the pin, including a
# second cell that takes the select, counts as extra logic. Each mux must also reach one
# functional register and at least one collar register.
set total_inputs 0
set total_good 0
dict for {bank sram} [lsort -stride 2 -integer -index 0 $srams] {
    set inputs 0
    set good 0
    set missing {}
    set extra {}
    foreach iterm [$sram getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin eq "clk"} {
            continue
        }
        incr inputs
        set mux [source_of [$iterm getNet]]
        if {$mux eq "" || [is_register $mux]} {
            lappend missing $pin
            continue
        }
        set first [inputs_of $mux $bank]
        if {[dict get $first select] == 0} {
            lappend missing "$pin ([master_of $mux])"
            continue
        }
        set foreign [dict get $first foreign]
        set product_terms 0
        set other_logic 0
        set registers {}
        foreach source [dict get $first cells] {
            if {$source eq ""} {
                incr other_logic
                continue
            }
            if {[is_register $source]} {
                lappend registers [$source getName]
                continue
            }
            set term [inputs_of $source $bank]
            if {[dict get $term select] != 1 || [llength [dict get $term cells]] != 1} {
                incr other_logic
                continue
            }
            set register [lindex [dict get $term cells] 0]
            if {$register eq "" || ![is_register $register]} {
                incr other_logic
                continue
            }
            incr product_terms
            lappend registers [$register getName]
            lappend foreign {*}[dict get $term foreign]
        }
        set functional 0
        set collar 0
        foreach name $registers {
            if {[string match *u_collar.* $name]} {
                incr collar
            } else {
                incr functional
            }
        }
        if {[llength $foreign] || $product_terms > 1 || $other_logic || $functional != 1 || $collar < 1} {
            lappend extra "$pin ($product_terms product terms, $other_logic other cells, $functional functional and $collar collar registers[expr {[llength $foreign] ? ", select of [lindex $foreign 0]" : ""}])"
            continue
        }
        incr good
    }
    incr total_inputs $inputs
    incr total_good $good
    judge "bank $bank" [expr {$inputs == 74 && $good == $inputs}] \
        "[$sram getName]: $inputs inputs, $good behind one collar mux, [llength $missing] without, [llength $extra] with extra logic[sample [concat $missing $extra]]"
}
judge collar-muxes [expr {$total_inputs == 1184 && $total_good == $total_inputs}] \
    "$total_good of $total_inputs SRAM inputs behind exactly one collar mux (expected 1184)"

# Split a constraint text into whole commands
# The result holds the first line number and the text of each command, with comments removed
# and continuation lines joined.
proc commands_of {text} {
    set commands {}
    set code ""
    set number 0
    foreach line [split $text \n] {
        incr number
        if {$code eq ""} {
            set start $number
        }
        append code " " [string trim [lindex [split $line #] 0]]
        if {[string index $code end] eq "\\"} {
            set code [string range $code 0 end-1]
            continue
        }
        if {[string trim $code] ne ""} {
            lappend commands $start [string trim $code]
        }
        set code ""
    }
    return $commands
}

# Scan the constraint files for exceptions on SRAM pins
# Variables in the files cannot be resolved here, so OpenSTA checks the func mode again below.
set exception_pattern {\m(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_case_analysis)\M}
set sram_pattern {fakeram|u_sram|u_wrapper|sram_|\m(ce_in|we_in|addr_in|wd_in|rd_out)\M}
foreach file {func.sdc mbist.sdc shift.sdc common.tcl functional_ports.tcl} {
    set path constraints/$file
    if {[catch {open $path} channel]} {
        judge $file 0 "cannot read [file join [pwd] $path]"
        continue
    }
    set text [read $channel]
    close $channel
    set exceptions 0
    set named {}
    foreach {start command} [commands_of $text] {
        if {![regexp $exception_pattern $command]} {
            continue
        }
        incr exceptions
        if {[regexp -nocase $sram_pattern $command]} {
            lappend named "line $start"
        }
    }
    judge $file [expr {![llength $named]}] "$exceptions exception commands, [llength $named] name an SRAM[sample $named]"
}

# Read the functional constraints into OpenSTA
if {![file readable constraints/func.sdc]} {
    give_up "constraints/func.sdc is not readable from [pwd]"
}
if {[catch {read_sdc constraints/func.sdc} message]} {
    give_up "cannot read constraints/func.sdc: $message"
}
puts "check_collar: read constraints/func.sdc"

# Collect the SRAM objects by their STA names
set sram_names {}
set sram_cells [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
foreach cell $sram_cells {
    dict set sram_names [get_full_name $cell] cell
    foreach pin [get_pins -of_objects $cell] {
        dict set sram_names [get_full_name $pin] pin
        if {[get_property $pin lib_pin_name] eq "clk"} {
            continue
        }
        foreach net [get_nets -quiet -of_objects $pin] {
            dict set sram_names [get_full_name $net] net
        }
    }
}

# Check the exceptions as OpenSTA holds them
# write_sdc resolves every variable and loop of the files to object names.
set channel [file tempfile written_sdc .sdc]
close $channel
write_sdc -no_timestamp $written_sdc
set channel [open $written_sdc]
set written [read $channel]
close $channel
file delete $written_sdc
set exceptions 0
set named {}
foreach {start command} [commands_of $written] {
    if {![regexp "^$exception_pattern" $command]} {
        continue
    }
    incr exceptions
    set found {}
    foreach group [regexp -all -inline {\{[^{}]*\}} $command] {
        foreach name [string trim $group "{}"] {
            if {[dict exists $sram_names $name] || [string match *fakeram_256x64* $name]} {
                lappend found $name
            }
        }
    }
    if {[llength $found]} {
        regexp {^\S+} $command keyword
        lappend named "$keyword on [lindex $found 0] and [expr {[llength $found] - 1}] more"
    }
}
judge sta-exceptions [expr {$exceptions > 0 && ![llength $named]}] \
    "$exceptions exceptions in func mode, [llength $named] on SRAM objects[sample $named]"

# Check that every SRAM data pin is timed and not constant
set pins 0
set untimed {}
foreach cell $sram_cells {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "clk"} {
            continue
        }
        incr pins
        set slack [get_property $pin slack_max]
        set value [sta::pin_sim_logic_value $pin]
        if {![string is double -strict $slack] || abs($slack) > 1e6 || $value in {0 1}} {
            lappend untimed "[get_full_name $pin] (slack $slack, value $value)"
        }
    }
}
judge sta-sram-pins [expr {$pins == 2208 && ![llength $untimed]}] \
    "$pins SRAM data pins (expected 2208), [llength $untimed] untimed or constant[sample $untimed]"

# Check that the collar selects are timed in mbist
# func holds every select at its functional value, so the select paths are timed in mbist alone.
foreach register [all_registers -cells] {
    if {[string match *bist_select_q* [get_full_name $register]]} {
        unset_case_analysis [get_pins -of_objects $register -filter "direction == output"]
    }
}
if {![file readable constraints/mbist.sdc]} {
    give_up "constraints/mbist.sdc is not readable from [pwd]"
}
if {[catch {read_sdc constraints/mbist.sdc} message]} {
    give_up "cannot read constraints/mbist.sdc: $message"
}
puts "check_collar: read constraints/mbist.sdc"
set selects 0
set held {}
foreach register [all_registers -cells] {
    if {![string match *bist_select_q* [get_full_name $register]]} {
        continue
    }
    incr selects
    set output [get_pins -of_objects $register -filter "direction == output"]
    set slack [get_property $output slack_max]
    set value [sta::pin_sim_logic_value $output]
    if {![string is double -strict $slack] || abs($slack) > 1e6 || $value in {0 1}} {
        lappend held "[get_full_name $output] (slack $slack, value $value)"
    }
}
judge mbist-selects [expr {$selects == 16 && ![llength $held]}] \
    "$selects collar selects in mbist (expected 16), [llength $held] untimed or constant[sample $held]"

if {$failures} {
    puts "check_collar: FAIL ($failures failed)"
    exit 1
}
puts "check_collar: PASS"
