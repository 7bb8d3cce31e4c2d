# ECO 2: the supply grid over the banks, metal and vias only
#
# Works on build/eco2/start, a copy of release 1.1's final database. Three changes, all over the
# banks, none below M4 or on M9:
#  1. The banks' M8 straps and their M8 to M9 arrays are removed. They carry no measurable part of
#     a bank's current, and they take the places of most via stacks (runs/ir_drop.rst).
#  2. Each M4 supply pin of a bank gets a via stack up to every M9 strap of its net that crosses
#     it. A new stack is a copy of a stack that pdngen built under the same strap over the same
#     bank, moved along the strap to the pin.
#  3. The V5 level of every bank stack, old and new, gets three cuts in place of one, in the M5 and
#     M6 pads that the stack already has.
# No cell and no signal wire is touched here; flow/eco2_route.tcl reroutes the signal nets that the
# new shapes short or crowd. The stage stops if anything is not as doc/plan.rst (Power grid)
# describes it.

set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)
set out $build/grid
file mkdir $out

read_db $build/start/carluke_cps.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc fail {message} {
    error "eco2_grid: $message"
}

# Banks and the places of their supply pins
# The pins are the SRAM's M4 strips, moved by the bank's orientation.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend banks $inst
    }
}
if {[llength $banks] != 16} {
    fail "[llength $banks] banks, not 16"
}
proc bank_pins {inst net_name} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set orient [$inst getOrient]
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] ne $net_name} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "M4"} {
                    fail "[$inst getName] has a $net_name pin on [[$geometry getTechLayer] getName]"
                }
                set ax [$geometry xMin]
                set bx [$geometry xMax]
                set ay [$geometry yMin]
                set by [$geometry yMax]
                switch $orient {
                    R0 { set r [list [expr {$x0 + $ax}] [expr {$y0 + $ay}] [expr {$x0 + $bx}] [expr {$y0 + $by}]] }
                    MX { set r [list [expr {$x0 + $ax}] [expr {$y0 + $height - $by}] [expr {$x0 + $bx}] [expr {$y0 + $height - $ay}]] }
                    MY { set r [list [expr {$x0 + $width - $bx}] [expr {$y0 + $ay}] [expr {$x0 + $width - $ax}] [expr {$y0 + $by}]] }
                    R180 { set r [list [expr {$x0 + $width - $bx}] [expr {$y0 + $height - $by}] [expr {$x0 + $width - $ax}] [expr {$y0 + $height - $ay}]] }
                    default { fail "[$inst getName] has orientation $orient" }
                }
                lappend pins $r
            }
        }
    }
    if {[llength $pins] != 55} {
        fail "[$inst getName] has [llength $pins] $net_name pins, not 55"
    }
    return [lsort -integer -index 1 $pins]
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] \
        && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc sbox_rect {s} {
    list [$s xMin] [$s yMin] [$s xMax] [$s yMax]
}
proc bank_box {inst} {
    sbox_rect [$inst getBBox]
}

# The three-cut V5 array
# pdngen builds V5 from the technology LEF's generate rule M6_M5, which applies only to a 24 nm M5
# and a 32 nm M6, so the array covers one 24 by 32 nm crossing and holds one cut. The kit's rules
# ask 33 nm between V5 cuts (V5.S.1-2-3) and 11 nm of M5 on two opposite sides of each cut
# (V5.M5.EN.1). Three cuts at the 97 nm pitch of the stack's other arrays span the 218 nm M5 pad,
# with 11 nm of M5 above and below each cut, lie 15 nm inside the 248 nm M6 pad at the ends, and
# sit over the three V4 cuts.
set single [$block findVia via5_6_24_32_1_1_97_97]
if {$single eq "NULL"} {
    fail "the release grid has no via5_6_24_32_1_1_97_97"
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
set expect {M5 -109 -27 109 27 M6 -124 -27 124 27 V5 -109 -16 -85 16 V5 -12 -16 12 16 V5 85 -16 109 16}
set got {}
foreach box [lsort -command {apply {{a b} {string compare $a $b}}} [lmap b [$triple getBoxes] {
    list [[$b getTechLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]}]] {
    lappend got {*}$box
}
if {$got ne $expect} {
    fail "the three-cut V5 array has the boxes $got, not $expect"
}

# Shapes of the release grid over the banks
# A stack shape is any special shape of the net over a bank but an M9 strap, an M8 strap or an
# M8 strap's array. Each must lie on one of the bank's pins of its net under one M9 strap.
proc via_center {s} {
    # Every via of the stacks is symmetric about its origin
    list [expr {([$s xMin] + [$s xMax]) / 2}] [expr {([$s yMin] + [$s yMax]) / 2}]
}
proc stack_signature {stack pin_y} {
    lsort [lmap s $stack {
        if {[$s isVia] && [$s getBlockVia] eq "NULL"} {
            list [[$s getTechVia] getName] [$s xMin] [expr {[$s yMin] - $pin_y}]
        } elseif {[$s isVia]} {
            list [[$s getBlockVia] getName] [$s xMin] [expr {[$s yMin] - $pin_y}]
        } else {
            list [[$s getTechLayer] getName] [$s getWireShapeType] [$s xMin] [$s xMax] \
                [expr {[$s yMin] - $pin_y}] [expr {[$s yMax] - $pin_y}]
        }
    }]
}

set report [open $out/stacks.txt w]
puts $report "# bank net strap_x_um pins stacks_before stacks_after"
set added 0
set removed_straps 0
set removed_arrays 0
set replaced 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set straps {}
    set m8 {}
    set shapes {}
    foreach sw [$net getSWires] {
        foreach s [$sw getWires] {
            if {[$s isVia] && [$s getBlockVia] ne "NULL"} {
                set layer_name [[[$s getBlockVia] getBottomLayer] getName]
            } elseif {[$s isVia]} {
                set layer_name [[[$s getTechVia] getBottomLayer] getName]
            } else {
                set layer_name [[$s getTechLayer] getName]
            }
            if {![$s isVia] && $layer_name eq "M9"} {
                lappend straps $s
            } elseif {![$s isVia] && $layer_name eq "M8" && [$s getWireShapeType] eq "STRIPE"} {
                lappend m8 $s
            } elseif {[$s isVia] && $layer_name eq "M8" && [$s getDY] >= 1600} {
                lappend m8 $s
            } else {
                set over 0
                foreach inst $banks {
                    if {[overlaps [sbox_rect $s] [bank_box $inst]]} {
                        set over 1
                    }
                }
                if {$over} {
                    lappend shapes $s
                }
            }
        }
    }

    # 1. The banks' M8 straps and their arrays
    foreach s $m8 {
        set inside 0
        foreach inst $banks {
            if {[overlaps [sbox_rect $s] [bank_box $inst]]} {
                set inside 1
            }
        }
        if {!$inside} {
            fail "$net_name M8 shape [sbox_rect $s] lies over no bank"
        }
        if {[$s isVia]} {
            incr removed_arrays
        } else {
            incr removed_straps
        }
        odb::dbSBox_destroy $s
    }

    # 2. A stack on every pin under every strap
    set assigned 0
    foreach inst $banks {
        set bank [bank_box $inst]
        set pins [bank_pins $inst $net_name]
        foreach strap $straps {
            set column [list [expr {max([$strap xMin], [lindex $bank 0])}] [lindex $bank 1] \
                [expr {min([$strap xMax], [lindex $bank 2])}] [lindex $bank 3]]
            if {[lindex $column 0] >= [lindex $column 2]} {
                continue
            }
            set by_pin [dict create]
            foreach s $shapes {
                set r [sbox_rect $s]
                if {![overlaps $r $column]} {
                    continue
                }
                set cy [expr {([lindex $r 1] + [lindex $r 3]) / 2}]
                set found -1
                set index 0
                foreach pin $pins {
                    if {$cy > [lindex $pin 1] && $cy < [lindex $pin 3]} {
                        set found $index
                    }
                    incr index
                }
                if {$found < 0} {
                    fail "$net_name shape [sbox_rect $s] over [$inst getName] lies on no pin"
                }
                dict lappend by_pin $found $s
                incr assigned
            }
            set before [dict size $by_pin]
            set strap_x [expr {[$strap xMin] / 1000.0}]
            if {$before == 0} {
                fail "no stack over [$inst getName] under the $net_name strap at $strap_x um to copy"
            }
            # All stacks of a column have the same shapes; the lowest is the template
            set first [lindex [lsort -integer [dict keys $by_pin]] 0]
            set template [dict get $by_pin $first]
            set signature [stack_signature $template [lindex $pins $first 1]]
            dict for {index stack} $by_pin {
                if {[stack_signature $stack [lindex $pins $index 1]] ne $signature} {
                    fail "stacks over [$inst getName] under the $net_name strap at $strap_x um differ"
                }
            }
            set index 0
            foreach pin $pins {
                if {![dict exists $by_pin $index]} {
                    set dy [expr {[lindex $pin 1] - [lindex $pins $first 1]}]
                    foreach s $template {
                        if {[$s isVia]} {
                            lassign [via_center $s] x y
                            set via [$s getBlockVia]
                            if {$via eq "NULL"} {
                                set via [$s getTechVia]
                            }
                            odb::dbSBox_create $swire $via $x [expr {$y + $dy}] [$s getWireShapeType]
                        } else {
                            odb::dbSBox_create $swire [$s getTechLayer] [$s xMin] [expr {[$s yMin] + $dy}] \
                                [$s xMax] [expr {[$s yMax] + $dy}] [$s getWireShapeType]
                        }
                    }
                    incr added
                }
                incr index
            }
            puts $report [format "%s %s %.3f %d %d %d" [$inst getName] $net_name $strap_x [llength $pins] \
                $before [llength $pins]]
        }
    }
    if {$assigned != [llength $shapes]} {
        fail "[expr {[llength $shapes] - $assigned}] $net_name shapes over the banks lie under no strap"
    }
}
close $report

# 3. Three V5 cuts in every bank stack
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    foreach sw [$net getSWires] {
        foreach s [$sw getWires] {
            if {![$s isVia] || [$s getBlockVia] eq "NULL" || [$s getBlockVia] ne $single} {
                continue
            }
            set over 0
            foreach inst $banks {
                if {[overlaps [sbox_rect $s] [bank_box $inst]]} {
                    set over 1
                }
            }
            if {!$over} {
                continue
            }
            lassign [via_center $s] x y
            odb::dbSBox_destroy $s
            odb::dbSBox_create $swire $triple $x $y STRIPE
            incr replaced
        }
    }
}

# Counts, each checked against the stacks now in place
set stacks 0
set singles 0
foreach net_name {VDD VSS} {
    foreach sw [[$block findNet $net_name] getSWires] {
        foreach s [$sw getWires] {
            if {[$s isVia] && [$s getBlockVia] eq $triple} {
                incr stacks
            }
            if {[$s isVia] && [$s getBlockVia] eq $single} {
                foreach inst $banks {
                    if {[overlaps [sbox_rect $s] [bank_box $inst]]} {
                        incr singles
                    }
                }
            }
        }
    }
}
if {$singles > 0} {
    fail "$singles single V5 cuts left over the banks"
}
if {$stacks != $replaced} {
    fail "$stacks three-cut V5 arrays, but $replaced replaced"
}
puts "eco2_grid: $removed_straps M8 straps and $removed_arrays M8 to M9 arrays removed, $added stacks added,\
    $replaced bank stacks with three V5 cuts"

write_db $out/carluke_cps.odb
