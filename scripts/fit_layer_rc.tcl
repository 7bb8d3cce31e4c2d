# Layer RC fit from extraction

set build $::env(ESTIMATE_BUILD)
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]
set layers {M2 M3 M4 M5 M6 M7}

# Load the global routes and the extraction at the slow corner
read_db $build/route/carluke_cps_global.odb
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
set ::clock_tree_built 1
cd $::env(PROJECT_DIR)
read_sdc constraints/func.sdc
source $::env(SET_RC_TCL)
source flow/layers.tcl
read_spef $build/route/carluke_cps.spef

# Collect the signal nets of every failing setup path
set ends [sta::find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
set nets {}
foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
        if {[$pin is_load] && ![$pin is_top_level_port]} {
            set net [$pin net]
            if {[[sta::sta_to_db_net $net] getSigType] eq "SIGNAL"} {
                dict set nets [get_full_name $net] $net
            }
        }
    }
}
puts "fit: [llength $ends] failing endpoints, [dict size $nets] signal nets"

# Solve least squares through the normal equations
proc least_squares {rows values} {
    set size [llength [lindex $rows 0]]
    for {set i 0} {$i < $size} {incr i} {
        for {set j 0} {$j <= $size} {incr j} {
            set matrix($i,$j) 0.0
        }
    }
    foreach row $rows value $values {
        for {set i 0} {$i < $size} {incr i} {
            for {set j 0} {$j < $size} {incr j} {
                set matrix($i,$j) [expr {$matrix($i,$j) + [lindex $row $i] * [lindex $row $j]}]
            }
            set matrix($i,$size) [expr {$matrix($i,$size) + [lindex $row $i] * $value}]
        }
    }
    for {set i 0} {$i < $size} {incr i} {
        for {set k [expr {$i + 1}]} {$k < $size} {incr k} {
            set factor [expr {$matrix($k,$i) / $matrix($i,$i)}]
            for {set j $i} {$j <= $size} {incr j} {
                set matrix($k,$j) [expr {$matrix($k,$j) - $factor * $matrix($i,$j)}]
            }
        }
    }
    set solution [lrepeat $size 0.0]
    for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
        set sum $matrix($i,$size)
        for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
            set sum [expr {$sum - $matrix($i,$j) * [lindex $solution $j]}]
        }
        lset solution $i [expr {$sum / $matrix($i,$i)}]
    }
    return $solution
}

# Measure layer lengths (um), via count, wire C (fF) and R (kohm) of each net
set tech [ord::get_db_tech]
set c_rows {}
set r_rows {}
set caps {}
set resistances {}
set totals [lrepeat [llength $layers] 0.0]
foreach net [dict values $nets] {
    set lengths [grt::route_layer_lengths [sta::sta_to_db_net $net]]
    set row {}
    set vias 0
    foreach layer $layers {
        set number [[$tech findLayer $layer] getNumber]
        lappend row [ord::dbu_to_microns [lindex $lengths $number]]
        incr vias [lindex $lengths [expr {$number - 1}]]
    }
    lappend c_rows $row
    lappend r_rows [concat $row $vias]
    lappend caps [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
    lappend resistances [expr {[rsz::sum_parasitic_network_resist $net] * 1e-3}]
    set totals [lmap total $totals length $row {expr {$total + $length}}]
}
set capacitance [least_squares $c_rows $caps]
set resistance [least_squares $r_rows $resistances]

# Print the fitted layer values
foreach layer $layers c $capacitance r [lrange $resistance 0 end-1] total $totals {
    puts [format "fit: %s %8.0f um  set_layer_rc -layer %s -resistance %.3E -capacitance %.4E" \
        $layer $total $layer $r $c]
}
puts [format "fit: %.1f ohm per via" [expr {[lindex $resistance end] * 1e3}]]
set length [tcl::mathop::+ {*}$totals]
set wire_r [tcl::mathop::+ {*}[lmap r [lrange $resistance 0 end-1] total $totals {expr {$r * $total}}]]
set wire_c [tcl::mathop::+ {*}[lmap c $capacitance total $totals {expr {$c * $total}}]]
puts [format "fit: set_wire_rc -signal -resistance %.4E -capacitance %.4E" \
    [expr {$wire_r / $length}] [expr {$wire_c / $length}]]
