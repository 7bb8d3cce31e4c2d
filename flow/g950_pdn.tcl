# carluke-cps power grid of releases 1.2, 1.3 and 2.0

set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)
file mkdir $build/pdn

read_db $build/scan/carluke_cps.odb
set block [ord::get_db_block]

proc fail {message} {
    error "g950_pdn: $message"
}

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# Build the core grid
# This is the grid of releases 1.0 to 1.2. The M9 straps are the block's supply pins, and the
# narrow stacks keep M3, M5 and M7 under each strap open for signals (runs/route.rst).
set strap_width $::env(PDN_STRAP_WIDTH_UM)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

set stack_cuts {-cut_pitch 0.097 -max_columns 3}

# Fit the M9 pitch to the core width
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / 1000.0}]
set columns [expr {round($core_width / $::env(PDN_STRAP_PITCH_UM))}]
set strap_pitch [expr {round($core_width / $columns / 0.002) * 0.002}]
puts [format "g950_pdn: M9 pitch %.3f um, %d columns" $strap_pitch $columns]
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset 0 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} {*}$stack_cuts

# Join the SRAM supply pins
# The banks get no M8 straps. An M8 strap carries no measurable part of a bank's current, and
# where it passes under an M9 strap of the other net it takes the place of the stacks from the pins
# beneath it. Without them pdngen puts a stack on every pin under each strap of its net.
define_pdn_grid -macro -name banks -cells fakeram_256x64 -voltage_domains CORE \
    -halo [lrepeat 4 $::env(MACRO_HALO_UM)]
add_pdn_connect -grid banks -layers {M4 M9} {*}$stack_cuts

pdngen

# Find the banks
set banks [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set inst
}]
if {[llength $banks] != 16} {
    fail "[llength $banks] banks, not 16"
}

proc bank_at {x y} {
    foreach inst $::banks {
        set box [$inst getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            return $inst
        }
    }
    return ""
}

# Make the three-cut V5 array
# pdngen builds V5 from the generate rule M6_M5, which allows only a 24 nm M5 and a 32 nm M6, so
# its array holds one cut whatever the cut pitch. Adding -fixed_vias VIA56 gives three cuts, but it
# also turns V6 to V8 into fixed vias and drops the 110 stacks under the strap on the east core
# edge, which crosses banks 7 and 15 only in part (PDN-0195). The array is therefore built here as
# release 1.2 has it: three cuts at the 97 nm pitch of the other levels, inside the M5 pad (218 by
# 54 nm) and M6 pad (248 by 54 nm) of the stack, with 11 nm of M5 above and below each cut
# (V5.M5.EN.1) and 73 nm between cuts.
set single [$block findVia via5_6_24_32_1_1_97_97]
if {$single eq "NULL"} {
    fail "pdngen made no via5_6_24_32_1_1_97_97"
}
set params [$single getViaParams]
if {[$params getXCutSize] != 24 || [$params getYCutSize] != 32 || [$params getNumCutCols] != 1} {
    fail "via5_6_24_32_1_1_97_97 is not one 24 by 32 nm cut"
}
set triple [odb::dbVia_create $block via5_6_218_32_1_3_97_97]
$params setNumCutCols 3
$params setNumCutRows 1
$params setXCutSpacing 73
$params setXBottomEnclosure 0
$params setYBottomEnclosure 11
$params setXTopEnclosure 15
$params setYTopEnclosure 11
$triple setViaParams $params

# Check its boxes
set expect {M5 -109 -27 109 27 M6 -124 -27 124 27 V5 -109 -16 -85 16 V5 -12 -16 12 16 V5 85 -16 109 16}
set got [concat {*}[lsort [lmap box [$triple getBoxes] {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]]
if {$got ne $expect} {
    fail "the three-cut V5 array has the boxes $got, not $expect"
}

# Replace the single V5 cut of every bank stack
# The row stacks keep their single cut, as in every 1.x release.
set replaced 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] || [$shape getBlockVia] ne $single} {
                continue
            }
            lassign [$shape getViaXY] x y
            if {[bank_at $x $y] eq ""} {
                continue
            }
            odb::dbSBox_destroy $shape
            odb::dbSBox_create $swire $triple $x $y STRIPE
            incr replaced
        }
    }
}
puts "g950_pdn: $replaced bank stacks with three V5 cuts"

# Check the grid over the banks
# Every M4 supply pin must have one stack under every M9 strap of its net that crosses it, with
# three cuts on each of V4 to V8, and the banks must carry no other via and no M8 strap.
proc via_cuts {via} {
    set counts [dict create]
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} {
            dict incr counts [$layer getName]
        }
    }
    lsort -stride 2 [dict get $counts]
}

set full_stack {V4 3 V5 3 V6 3 V7 3 V8 3}
set cut_table [dict create]
set total_stacks 0
set total_columns 0
foreach net_name {VDD VSS} {

    # Collect the straps and the vias over the banks
    set stacks [dict create]
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                set layer_name [[$shape getTechLayer] getName]
                if {$layer_name eq "M9"} {
                    lappend straps $shape
                } elseif {$layer_name eq "M8" && [$shape getWireShapeType] eq "STRIPE"} {
                    foreach inst $banks {
                        set box [$inst getBBox]
                        if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin]
                            && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
                            fail "$net_name M8 strap over [$inst getName]"
                        }
                    }
                }
                continue
            }
            lassign [$shape getViaXY] x y
            set inst [bank_at $x $y]
            if {$inst eq ""} {
                continue
            }
            set via [$shape getBlockVia]
            if {$via eq "NULL"} {
                set via [$shape getTechVia]
            }
            if {![dict exists $cut_table [$via getName]]} {
                dict set cut_table [$via getName] [via_cuts $via]
            }
            dict lappend stacks "$x $y" {*}[dict get $cut_table [$via getName]]
        }
    }

    foreach inst $banks {
        set name [$inst getName]

        # Find the pins
        set pins [lmap geometry [[$inst findITerm $net_name] getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] ne "M4"} {
                fail "$name has a $net_name pin on [$layer getName]"
            }
            list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }]
        if {[llength $pins] != 55} {
            fail "$name has [llength $pins] $net_name pins, not 55"
        }

        # List the crossings of pins and straps
        set crossings {}
        set strap_list {}
        foreach strap $straps {
            foreach pin $pins {
                lassign $pin x0 y0 x1 y1
                if {[$strap xMin] < $x1 && [$strap xMax] > $x0} {
                    lappend crossings [list [expr {max([$strap xMin], $x0)}] $y0 [expr {min([$strap xMax], $x1)}] $y1]
                    lappend strap_list [format %.3f [expr {[$strap xMin] / 1000.0}]]
                }
            }
        }
        set strap_list [lsort -real -unique $strap_list]
        if {[llength $strap_list] == 0} {
            fail "no $net_name strap crosses $name"
        }

        # Match each stack to its crossing
        set found [dict create]
        dict for {origin cuts} $stacks {
            lassign $origin x y
            if {[bank_at $x $y] ne $inst} {
                continue
            }
            set place ""
            foreach crossing $crossings {
                lassign $crossing x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    set place $crossing
                }
            }
            if {$place eq ""} {
                fail "$net_name via at $origin over $name lies on no pin under a strap"
            }
            if {[dict exists $found $place]} {
                fail "two $net_name stacks over $name on the crossing $place"
            }
            if {[lsort -stride 2 $cuts] ne $full_stack} {
                fail "$net_name stack at $origin over $name has the cuts $cuts, not $full_stack"
            }
            dict set found $place $origin
        }
        set expected [llength $crossings]
        if {[dict size $found] != $expected} {
            fail "$name has [dict size $found] $net_name stacks on $expected crossings of a pin and a strap"
        }
        puts "g950_pdn: $name $net_name, $expected stacks on 55 pins under the straps at $strap_list um"
        incr total_stacks $expected
        incr total_columns [llength $strap_list]
    }
}
if {$total_stacks != $replaced} {
    fail "$total_stacks bank stacks, but $replaced V5 arrays replaced"
}
puts "g950_pdn: 16 banks, $total_columns pin columns under M9 straps, $total_stacks stacks, no M8 strap"

write_db $build/pdn/carluke_cps.odb
