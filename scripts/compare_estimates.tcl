# Global-route estimate against extraction

package require json

set build $::env(ESTIMATE_BUILD)
set out $::env(ESTIMATE_OUT)
set path_count [expr {[info exists ::env(ESTIMATE_PATHS)] ? $::env(ESTIMATE_PATHS) : 20}]
set rc_file [expr {[info exists ::env(ESTIMATE_RC)] ? $::env(ESTIMATE_RC) : ""}]
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]
file mkdir $out

# Load the global routes at the slow corner
read_db $build/route/carluke_cps_global.odb
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
set ::clock_tree_built 1
cd $::env(PROJECT_DIR)
read_sdc constraints/func.sdc
source $::env(SET_RC_TCL)
source flow/layers.tcl
set scene [sta::cmd_scene]

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

proc ff {farads} {
    format %.2f [expr {$farads * 1e15}]
}

# Report paths as JSON and read them back
proc json_paths {arguments} {
    set file $::out/paths.json
    report_checks -path_delay max -format json {*}$arguments > $file
    set channel [open $file r]
    set text [read $channel]
    close $channel
    return [dict get [json::json2dict $text] checks]
}

# Split one path into launch clock, cell and wire delays, capture clock and margin
proc path_parts {check} {
    set source [dict get $check source_path]
    set cell 0.0
    set wire 0.0
    for {set at 1} {$at < [llength $source]} {incr at} {
        set delay [expr {[dict get [lindex $source $at] arrival] - [dict get [lindex $source $at-1] arrival]}]
        if {[dict get [lindex $source $at] net] eq [dict get [lindex $source $at-1] net]} {
            set wire [expr {$wire + $delay}]
        } else {
            set cell [expr {$cell + $delay}]
        }
    }
    set launch [dict get [lindex $source 0] arrival]
    set capture [dict get [lindex [dict get $check target_clock_path] end] arrival]
    return [dict create slack [dict get $check slack] launch $launch cell $cell wire $wire \
        capture $capture margin [dict get $check margin] crpr [dict get $check crpr]]
}

# Record wire delay, load slew and driver load of every data net on a path
proc record_nets {view check} {
    set source [dict get $check source_path]
    for {set at 1} {$at < [llength $source]} {incr at} {
        set load [lindex $source $at]
        set driver [lindex $source $at-1]
        if {[dict get $load net] ne [dict get $driver net]} {
            continue
        }
        set net [dict get $load net]
        set delay [expr {[dict get $load arrival] - [dict get $driver arrival]}]
        if {![dict exists $::nets $view,$net] || [lindex [dict get $::nets $view,$net] 0] < $delay} {
            dict set ::nets $view,$net [list $delay [dict get $load slew] [dict get $driver capacitance]]
        }
    }
}

# Time the recorded paths again in the present parasitic view
proc time_view {view} {
    global paths timing
    set worst [sta::worst_slack_cmd max]
    set total [sta::total_negative_slack_cmd max]
    puts "compare: $view setup WNS [ps $worst] ps TNS [ps $total] ps"
    dict set timing $view,wns $worst
    dict set timing $view,tns $total
    set index 0
    foreach path $paths {
        set arguments [list -from [dict get $path startpoint] -to [dict get $path endpoint]]
        foreach point [lrange [dict get $path source_path] 0 end-1] {
            lappend arguments -through [dict get $point pin]
        }
        set check [lindex [json_paths $arguments] 0]
        dict set timing $view,$index [path_parts $check]
        record_nets $view $check
        incr index
    }
}

# Read the net sections of a SPEF: ground C and coupling C (F) and summed R (ohm) per net
proc read_spef_nets {file} {
    puts "compare: reading $file"
    set channel [open $file r]
    fconfigure $channel -buffersize 4000000
    set names {}
    set c_scale 1e-12
    set r_scale 1.0
    set nets {}
    set net ""
    set section ""
    while {[gets $channel line] >= 0} {
        set first [lindex $line 0]
        switch -glob -- $first {
            *C_UNIT {
                set c_scale [expr {[lindex $line 1] * ([lindex $line 2] eq "PF" ? 1e-12 : 1e-15)}]
            }
            *R_UNIT {
                set r_scale [expr {[lindex $line 1] * ([lindex $line 2] eq "KOHM" ? 1e3 : 1.0)}]
            }
            *D_NET {
                set name [lindex $line 1]
                if {[dict exists $names $name]} {
                    set name [dict get $names $name]
                }
                set net [string map {\\ {}} $name]
                set ground 0.0
                set coupling 0.0
                set resistance 0.0
                set section ""
            }
            *CAP -
            *RES -
            *CONN {
                set section $first
            }
            *END {
                if {$net ne ""} {
                    dict set nets $net [list [expr {$ground * $c_scale}] \
                        [expr {$coupling * $c_scale}] [expr {$resistance * $r_scale}]]
                }
                set net ""
            }
            \\** {
                if {$net eq "" && [llength $line] == 2 && [string is integer [string range $first 1 end]]} {
                    dict set names $first [lindex $line 1]
                }
            }
            default {
                if {$net ne "" && [string is integer -strict $first]} {
                    if {$section eq "*CAP"} {
                        if {[llength $line] == 3} {
                            set ground [expr {$ground + [lindex $line 2]}]
                        } else {
                            set coupling [expr {$coupling + [lindex $line 3]}]
                        }
                    } elseif {$section eq "*RES"} {
                        set resistance [expr {$resistance + [lindex $line 3]}]
                    }
                }
            }
        }
    }
    close $channel
    puts "compare: [dict size $nets] nets in $file"
    return $nets
}

# Read the extraction and choose the worst paths
set nets {}
read_spef $build/route/carluke_cps.spef
set checks [json_paths [list -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]]
set checks [lsort -real -index end [lmap check $checks {list $check [dict get $check slack]}]]
set paths [lmap item [lrange $checks 0 [expr {$path_count - 1}]] {lindex $item 0}]
puts "compare: [llength $paths] worst extracted paths"
time_view extracted

# Estimate from the global routes with the platform's layer RC
estimate_parasitics -global_routing -spef_file $out/global_platform.spef
time_view platform
set views {extracted platform}

# Estimate again with the project's layer RC
if {$rc_file ne ""} {
    source $rc_file
    estimate_parasitics -global_routing -spef_file $out/global_project.spef
    time_view project
    lappend views project
}

# Read R and C of every net in each view
set spef_files [dict create extracted $build/route/carluke_cps.spef \
    platform $out/global_platform.spef project $out/global_project.spef]
foreach view $views {
    set spef($view) [read_spef_nets [dict get $spef_files $view]]
}

# Sum R and C over every net that both views have
set totals [dict create]
foreach net [dict keys $spef(extracted)] {
    if {![dict exists $spef(platform) $net]} {
        continue
    }
    foreach view $views {
        lassign [dict get $spef($view) $net] ground coupling resistance
        dict incr totals $view,nets
        foreach key {ground coupling resistance} value [list $ground $coupling $resistance] {
            dict set totals $view,$key [expr {([dict exists $totals $view,$key] ? [dict get $totals $view,$key] : 0.0) + $value}]
        }
    }
}

# Write the path table
set table [open $out/paths.txt w]
set format "%-46s %8s %8s %8s %8s %8s %8s %8s"
puts $table [format $format endpoint view slack launch cell wire capture margin]
set index 0
foreach path $paths {
    foreach view $views {
        set parts [dict get $timing $view,$index]
        puts $table [format $format [expr {$view eq "extracted" ? [dict get $path endpoint] : ""}] $view \
            {*}[lmap key {slack launch cell wire capture margin} {ps [dict get $parts $key]}]]
    }
    incr index
}
puts $table ""
foreach view $views {
    set ground [dict get $totals $view,ground]
    set coupling [dict get $totals $view,coupling]
    puts $table [format "%-10s setup WNS %7s ps TNS %9s ps, %d nets: ground C %.1f pF, coupling C %.1f pF, R %.1f Mohm" \
        $view [ps [dict get $timing $view,wns]] [ps [dict get $timing $view,tns]] \
        [dict get $totals $view,nets] [expr {$ground * 1e12}] [expr {$coupling * 1e12}] \
        [expr {[dict get $totals $view,resistance] * 1e-6}]]
}
close $table

# Write the net table of the data nets on the recorded paths
set table [open $out/nets.txt w]
set format "%-44s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s"
puts $table [format $format net pin_C ext_gC ext_cC gr_C ext_R gr_R ext_dW gr_dW ext_sl gr_sl ext_ld]
puts $table [format $format "" fF fF fF fF ohm ohm ps ps ps ps fF]
set sums [dict create]
foreach key [lsort [dict keys $nets extracted,*]] {
    set net [string range $key 10 end]
    set clean [string map {\\ {}} $net]
    lassign [dict get $nets extracted,$net] ext_delay ext_slew ext_load
    lassign [dict get $nets platform,$net] gr_delay gr_slew gr_load
    set pin_cap [sta::Net_pin_capacitance [get_nets $net] $scene max]
    lassign [expr {[dict exists $spef(extracted) $clean] ? [dict get $spef(extracted) $clean] : {0 0 0}}] ext_ground ext_coupling ext_r
    lassign [expr {[dict exists $spef(platform) $clean] ? [dict get $spef(platform) $clean] : {0 0 0}}] gr_ground gr_coupling gr_r
    set row [list [ff $pin_cap] [ff $ext_ground] [ff $ext_coupling] [ff [expr {$gr_ground + $gr_coupling}]] \
        [format %.0f $ext_r] [format %.0f $gr_r] [ps $ext_delay] [ps $gr_delay] [ps $ext_slew] [ps $gr_slew] [ff $ext_load]]
    puts $table [format $format $net {*}$row]
    foreach name {pin_C ext_gC ext_cC gr_C ext_R gr_R ext_dW gr_dW} value [lrange $row 0 7] {
        dict set sums $name [expr {([dict exists $sums $name] ? [dict get $sums $name] : 0.0) + $value}]
    }
}
puts $table [format $format "sum over [llength [dict keys $nets extracted,*]] nets" \
    {*}[lmap value [dict values $sums] {format %.1f $value}] {} {} {}]
close $table
puts "compare: tables in $out/paths.txt and $out/nets.txt"
