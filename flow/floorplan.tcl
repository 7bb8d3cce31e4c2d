# carluke-cps floorplan

set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)
file mkdir $build/floorplan

# Read the synthesized netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $build/synth/carluke_cps.v
link_design carluke_cps
set block [ord::get_db_block]

# Measure cells and SRAMs
# Every DFFHQN and DFFLQN becomes its SDFH or SDFL twin before placement, so the core is
# sized for the scan flops.
set db [ord::get_db]
set cell_area 0.0
set scan_growth 0.0
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
        if {[$master getName] eq "fakeram_256x64"} {
            lappend banks $inst
        }
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
        set twin [$db findMaster SDF${edge}x${drive}_$suffix]
        set scan_growth [expr {$scan_growth + [$twin getWidth] * [$twin getHeight] / 1.0e6 - $area}]
    }
}
if {[llength $banks] != 16} {
    error "found [llength $banks] fakeram_256x64 instances, expected 16"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / 1000.0}]
set bank_height [expr {[$bank_master getHeight] / 1000.0}]
set bank_area [expr {16 * $bank_width * $bank_height}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, SRAMs %.1f um2" \
    $cell_area $scan_growth $bank_area]

# Place the frozen outline
# The die is held at its frozen size, so that a change of the RTL cannot move the outline or the
# pins. The core of 4,725 sites by 676 rows stands 2.16 um inside the die.
set site_width 0.054
set row_height 0.27
set margin 2.16
set die_width $::env(DIE_WIDTH_UM)
set die_height $::env(DIE_HEIGHT_UM)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set utilization [expr {($cell_area + $scan_growth + $bank_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f %%" \
    $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]

# Check both bank rows against the M4 tracks
# A bank's M4 pins must sit on M4 tracks when it stands flush with either core edge. The margin
# is a multiple of both the row height and the M4 pitch, so the south row is aligned, and the
# row count decides the north row.
set track_pitch 48
set track_offset 12
set rows [expr {round($core_height / $row_height)}]
set pin_box [lindex [[lindex [[$bank_master findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
if {(round(($margin + $rows * $row_height) * 1000) - $pin_centre - $track_offset) % $track_pitch != 0} {
    error "floorplan: $rows rows leave the north banks' pins off the M4 tracks"
}
if {abs($rows * $row_height - $core_height) > 1e-6 || abs(round($core_width / $site_width) * $site_width - $core_width) > 1e-6} {
    error "floorplan: the core is not a whole number of rows and sites"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# Check that both bank rows fit
set pocket $::env(POCKET_WIDTH_UM)
set pair_width [expr {2 * $bank_width + $pocket}]
set row_width [expr {4 * $pair_width}]
if {$row_width > $core_width} {
    error [format "a bank row needs %.2f um but the core is %.2f um wide" $row_width $core_width]
}

# Place the banks
# The pin edge (west in R0) of every bank faces its pocket, and the north row is flipped so
# that the control pins face the band. The outer pairs stand flush with the west and east core
# edges, and the width that the pairs leave is shared by the three channels between pairs. Strips
# of a few microns at the core edges left rail stubs that pdngen could not reach (PDN-0179).
set core_left $margin
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set share [expr {($core_width - $row_width) / 3}]
set banks [lsort -dictionary [lmap inst $banks {$inst getName}]]
set pair_lefts {}
for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$core_left + $pair * ($share + $pair_width)}]
    lappend pair_lefts [expr {round($x / $site_width) * $site_width}]
}
set slot 0
foreach name $banks {
    set row [expr {$slot < 8 ? "north" : "south"}]
    set pair [expr {($slot % 8) / 2}]
    set side [expr {$slot % 2}]
    set x [expr {[lindex $pair_lefts $pair] + $side * ($bank_width + $pocket)}]
    if {$row eq "north"} {
        set y [expr {$core_top - $bank_height}]
        set orientation [expr {$side ? "MX" : "R180"}]
    } else {
        set y $core_bottom
        set orientation [expr {$side ? "R0" : "MY"}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "floorplan: %s at %.3f %.3f %s" $name $x $y $orientation]
    incr slot
}

# Keep cells off the SRAM edges and out of slivers
# Rows narrower than a pocket's contents can use are removed, so no short row needs its own taps.
set halo $::env(MACRO_HALO_UM)
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 5
set band_bottom [expr {$core_bottom + $bank_height + $halo}]
set band_top [expr {$core_top - $bank_height - $halo}]

# Block the strips beside the outer banks
# Where a strip is too narrow for rows, global placement would still put cells in it.
set core_right [expr {$core_left + $core_width}]
set row_left [lindex $pair_lefts 0]
set row_right [expr {[lindex $pair_lefts 3] + $pair_width}]
foreach {x1 x2} [list $core_left $row_left $row_right $core_right] {
    if {$x2 > $x1 && $x2 - $x1 < 5 + $halo} {
        create_blockage -region [list $x1 $core_bottom $x2 $band_bottom]
        create_blockage -region [list $x1 $band_top $x2 $core_top]
    }
}

# Record the pockets
set pockets {}
for {set pair 0} {$pair < 4} {incr pair} {
    set x1 [expr {[lindex $pair_lefts $pair] + $bank_width + $halo}]
    lappend pockets [list $x1 [expr {$x1 + $pocket - 2 * $halo}]]
}

# Place the pins
# Every edge lists its pins in order, from north to south on the side edges and from west to
# east on the others. Side pins use the band between the bank rows. An empty element in a list
# keeps one pin place free.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        if {$pattern eq ""} {
            lappend names {}
            continue
        }
        set matched [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
            expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
        }]]
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        foreach name $matched {
            if {$name in $names} {
                error "port $name matches $pattern and an earlier pattern"
            }
        }
        lappend names {*}$matched
    }
    return $names
}

proc place_edge {names edge layer first last} {
    set count [llength $names]
    set step [expr {($last - $first) / $count}]
    set position [expr {$first + $step / 2}]
    foreach name $names {
        if {$name ne ""} {
            switch $edge {
                west  { set location [list 0 $position] }
                east  { set location [list $::die_width $position] }
                north { set location [list $position $::die_height] }
                south { set location [list $position 0] }
            }
            set size [expr {$edge in {west east} ? {0.192 0.024} : {0.024 0.192}}]
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        }
        set position [expr {$position + $step}]
    }
}

# Assign every port to one edge
# The place after axi_aclk stays empty, because the pins are frozen as release 1.0 placed them.
set west [port_names {clk rst_n in_valid in_ready in_data*}]
set east [port_names {out_valid out_ready out_last out_data*}]
set north [port_names {axi_aclk {} axi_aw* axi_w* axi_b* axi_araddr* axi_aresetn axi_arready axi_arvalid axi_r*}]
set south [port_names {scan_en scan_in* scan_out*}]
set placed [lsearch -all -inline -exact -not [concat $west $east $north $south] {}]
if {[llength [lsort -unique $placed]] != [llength $placed]} {
    error "a port is assigned to two edges"
}
if {[llength $placed] != [llength [$block getBTerms]]} {
    error "[llength [$block getBTerms]] ports, but [llength $placed] are assigned to edges"
}
place_edge $west west M4 $band_top $band_bottom
place_edge $east east M4 $band_top $band_bottom
set north_span [expr {[llength $north] * 1.0}]
set middle [expr {$die_width / 2}]
place_edge $north north M5 [expr {$middle - $north_span / 2}] [expr {$middle + $north_span / 2}]
place_edge $south south M5 [expr {$core_left + 8}] [expr {$core_left + $core_width - 8}]

# Insert taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

# Record the floorplan for later stages and checks
set summary [open $build/floorplan/floorplan.txt w]
puts $summary "cell_area_um2 [format %.2f $cell_area]"
puts $summary "scan_growth_um2 [format %.2f $scan_growth]"
puts $summary "bank_area_um2 [format %.2f $bank_area]"
puts $summary "core_width_um [format %.3f $core_width]"
puts $summary "core_height_um [format %.3f $core_height]"
puts $summary "pocket_width_um $pocket"
puts $summary "band_bottom_um [format %.3f $band_bottom]"
puts $summary "band_top_um [format %.3f $band_top]"
puts $summary "pockets_um $pockets"
close $summary

write_db $build/floorplan/carluke_cps.odb
