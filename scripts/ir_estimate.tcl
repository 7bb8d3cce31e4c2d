# Static IR drop estimate before routing

set database $::env(IR_ODB)
set constraints $::env(IR_SDC)
set out $::env(IR_OUT)
set activity_scale $::env(IR_ACTIVITY_SCALE)
set sram_extra [expr {$::env(IR_SRAM_MW) * 1e-3}]
file mkdir $out
set_thread_count 4

# Read the typical libraries
# The SRAM library is read last, because the first library sets the units (ps) in which the
# constraints are read.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach library [lsort [glob $library_dir/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
        read_liberty $library
    }
}
read_liberty $library_dir/fakeram_256x64.lib

# Read the database and its wires
# Before routing the wires are estimated from the placement with the platform's values.
read_db $database
# The tree stage writes its database before the supply pins of its new buffers are connected, so
# they are connected here; on a connected database this changes nothing.
global_connect
# The clocks are propagated, so that the clock nets get wires too: with ideal clocks the
# estimate left them without wire capacitance and read the centre of run s26's tree at 2.59 mV,
# where its sign-off found 9.69 mV.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(IR_SPEF)]} {
    read_spef $::env(IR_SPEF)
    puts "ir_estimate: wires from $::env(IR_SPEF)"
} else {
    estimate_parasitics -placement
    puts "ir_estimate: wires estimated from the placement"
}

# Set the workload activity
# The file holds one Tcl assignment per pin, as toggles per second and duty, from a bench run at
# another period. Only those assignments are evaluated, in a safe interpreter, and the toggle
# rates are scaled to this period.
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
set activity_file [open $::env(IR_ACTIVITY)]
while {[gets $activity_file line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
        $reader eval $line
    }
}
close $activity_file
array set activity [$reader eval {array get ::so::activity}]
interp delete $reader

set density_scale [expr {[sta::time_ui_sta 1.0] * $activity_scale}]
set annotated 0
foreach pin [get_pins -hierarchical *] {
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists activity($key)]} {
        lassign $activity($key) density duty
        set_power_activity -pins $pin -density [expr {$density * $density_scale}] -duty $duty
        incr annotated
    }
}
foreach port [get_ports *] {
    set key [string map {\\ {} / .} [get_full_name $port]]
    if {[info exists activity($key)] && [get_property $port direction] eq "input"} {
        lassign $activity($key) density duty
        set_power_activity -input_ports $port -density [expr {$density * $density_scale}] \
            -duty $duty
        incr annotated
    }
}
puts "ir_estimate: activity set on $annotated pins and ports, scaled by $activity_scale"
if {$annotated == 0} {
    error "ir_estimate: no pin of $::env(IR_ACTIVITY) matches the database"
}
report_power

# Add the banks' read power
# PSM adds a power given with set_pdnsim_inst_power to the Liberty power of the cell.
foreach bank [get_cells -filter "ref_name == fakeram_256x64" *] {
    set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $bank] getName] -power $sram_extra
}

# Set the resistance of M8 and M9
# Neither has a value in the platform, so both get the sign-off's 0.401 ohm a square on their
# 40 nm default width.
set ohm [sta::unit_scale resistance]
foreach layer {M8 M9} {
    set_layer_rc -layer $layer -resistance [expr {0.401 / 0.040 / $ohm}]
}
set_pdnsim_net_voltage -net VDD -voltage 0.70
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Analyse each rail fed over its whole M9 straps
foreach net_name {VDD VSS} {
    set supply [expr {$net_name eq "VDD" ? 0.70 : 0.0}]
    set voltage_file $out/$net_name.voltage.csv
    analyze_power_grid -net $net_name -voltage_file $voltage_file

    # Find the worst bank and the worst cell
    set worst_bank {"" -1.0}
    set worst_cell {"" -1.0 0 0}
    set input [open $voltage_file]
    gets $input
    while {[gets $input line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        set drop [expr {$supply > 0 ? ($supply - $voltage) * 1e3 : $voltage * 1e3}]
        if {[string match *u_sram $instance]} {
            if {$drop > [lindex $worst_bank 1]} {
                set worst_bank [list $instance $drop]
            }
        } elseif {$drop > [lindex $worst_cell 1]} {
            set worst_cell [list $instance $drop $x $y]
        }
    }
    close $input
    if {[lindex $worst_cell 0] eq ""} {
        error "ir_estimate: $voltage_file holds no cell"
    }
    puts [format "ir_estimate: %s worst bank %s %.2f mV, worst cell %s %.2f mV (%.2f%%) at (%s, %s)" \
        $net_name {*}$worst_bank [lindex $worst_cell 0] [lindex $worst_cell 1] \
        [expr {[lindex $worst_cell 1] / 7.0}] [lindex $worst_cell 2] [lindex $worst_cell 3]]
}
