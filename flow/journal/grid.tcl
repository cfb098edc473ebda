set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set dbu [$tech getDbUnitsPerMicron]

# RAIL STACKS
# pdngen stacks every rail to every M9 strap of its net. Down each strap that puts an M4 and an
# M6 pad in every second row, and the column's east-west buses overflowed those gcell columns
# by a track. Each rail keeps the stacks of every second strap of its net, the next rail of
# the net those of the others, which leaves a stack every 16 um along a rail. The first and last
# stack of every piece of rail stay, so that no rail end lies more than a strap pitch from one.
set rows [expr {round(0.27 * $dbu)}]
set pitch [expr {round(8.192 * $dbu)}]
set reach [expr {round(0.15 * $dbu)}]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set feet {}
    set upper {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getBlockVia]
                if {$via eq "NULL"} {
                    set via [$shape getTechVia]
                }
                set bottom [[$via getBottomLayer] getName]
                if {$bottom eq "M2"} {
                    lappend feet $shape
                } elseif {$bottom in {M3 M4 M5 M6 M7 M8}} {
                    lappend upper $shape
                }
            } elseif {[[$shape getTechLayer] getName] in {M3 M4 M5 M6 M7 M8}} {
                lappend upper $shape
            }
        }
    }
    # stacks of each rail piece, west to east; a new piece starts after a gap of 1.5 pitches
    set pieces {}
    foreach foot [lsort -command {apply {{a b} {
            lassign [$a getViaXY] ax ay
            lassign [$b getViaXY] bx by
            expr {$ay != $by ? $ay - $by : $ax - $bx}}}} $feet] {
        lassign [$foot getViaXY] x y
        lassign [lindex $pieces end end] last
        if {[llength $pieces] && $last ne "" && [lindex [$last getViaXY] 1] == $y &&
                $x - [lindex [$last getViaXY] 0] < 3 * $pitch / 2} {
            lset pieces end [concat [lindex $pieces end] [list $foot]]
        } else {
            lappend pieces [list $foot]
        }
    }
    set gone {}
    set dropped 0
    foreach piece $pieces {
        if {[llength $piece] < 2} continue
        set y [lindex [[lindex $piece 0] getViaXY] 1]
        set parity [expr {(($y + $rows / 2) / $rows / 2) % 2}]
        set index 0
        set last [expr {[llength $piece] - 1}]
        foreach foot $piece {
            if {($index + $parity) % 2 && $index != 0 && $index != $last} {
                lassign [$foot getViaXY] x y
                dict lappend gone [expr {$x / $dbu}] [list $x $y]
                odb::dbSBox_destroy $foot
                incr dropped
            }
            incr index
        }
    }
    set removed 0
    foreach shape $upper {
        set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
        foreach key [list [expr {$cx / $dbu - 1}] [expr {$cx / $dbu}] [expr {$cx / $dbu + 1}]] {
            if {![dict exists $gone $key]} continue
            foreach foot [dict get $gone $key] {
                lassign $foot x y
                if {abs($cx - $x) < $reach && abs($cy - $y) < $reach} {
                    odb::dbSBox_destroy $shape
                    incr removed
                    break
                }
            }
        }
    }
    puts "top grid: [$net getName] keeps [expr {[llength $feet] - $dropped}] of [llength $feet] rail stacks"
}

# M5 JOGS
# Where a stack jogs to a free M6 track, pdngen's M5 jog and the M5 of the vias at its two ends
# make an L, which breaks the rule that M5 shapes are rectangles. Each jog grows to the box of
# all three.
set m5 [$tech findLayer M5]
set grown 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set jogs {}
    set pads {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getBlockVia]
                if {$via eq "NULL"} {
                    set via [$shape getTechVia]
                }
                lassign [$shape getViaXY] vx vy
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq $m5} {
                        lappend pads [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                            [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
                    }
                }
            } elseif {[$shape getTechLayer] eq $m5} {
                lappend jogs $shape
            }
        }
    }
    set by_x {}
    foreach pad $pads {
        dict lappend by_x [expr {[lindex $pad 0] / $dbu}] $pad
    }
    foreach jog $jogs {
        set x0 [$jog xMin]
        set y0 [$jog yMin]
        set x1 [$jog xMax]
        set y1 [$jog yMax]
        set key [expr {$x0 / $dbu}]
        foreach near [list [expr {$key - 1}] $key [expr {$key + 1}]] {
            if {![dict exists $by_x $near]} continue
            foreach pad [dict get $by_x $near] {
                lassign $pad px0 py0 px1 py1
                if {$px0 <= [$jog xMax] && $px1 >= [$jog xMin] && $py0 <= [$jog yMax] && $py1 >= [$jog yMin]} {
                    set x0 [expr {min($x0, $px0)}]
                    set y0 [expr {min($y0, $py0)}]
                    set x1 [expr {max($x1, $px1)}]
                    set y1 [expr {max($y1, $py1)}]
                }
            }
        }
        if {$x0 != [$jog xMin] || $y0 != [$jog yMin] || $x1 != [$jog xMax] || $y1 != [$jog yMax]} {
            set swire [$jog getSWire]
            odb::dbSBox_destroy $jog
            odb::dbSBox_create $swire $m5 $x0 $y0 $x1 $y1 STRIPE
            incr grown
        }
    }
}
puts "top grid: $grown M5 jogs squared"

# SRAM STACKS
# Over an SRAM, whose obstructions cover M1 to M4, M6 is the only horizontal routing layer.
# pdngen drops a stack at every M4 supply stripe under every M9 strap, and sign-off feeds each
# stripe's share of the SRAM's current at the stripe's middle, so a single-cut stack (40 ohm
# from V4 to V7) carried 0.2 mA. Each stack is copied 1.536 um to either side, six reserved M7
# periods and two M5 periods, so that the copies keep to free M5, M6 and M7 tracks, and stay
# off the SRAM's pins on its west edge. The copies land in the M8 straps over the stripes.
set step [expr {round(1.536 * $dbu)}]
set pin_side [expr {round(1.0 * $dbu)}]
set reach [expr {round(0.3 * $dbu)}]
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $dbu}]
    set y0 [expr {[$box yMin] - $dbu}]
    set x1 [expr {[$box xMax] + $dbu}]
    set y1 [expr {[$box yMax] + $dbu}]
    set copied 0
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        set feet {}
        set upper {}
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape xMin] < $x0 || [$shape xMax] > $x1 || [$shape yMin] < $y0 || [$shape yMax] > $y1} continue
                if {[$shape isVia]} {
                    set via [$shape getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$shape getTechVia]
                    }
                    set bottom [[$via getBottomLayer] getName]
                    if {$bottom eq "M4"} {
                        lappend feet $shape
                    } elseif {$bottom in {M5 M6 M7}} {
                        lappend upper $shape
                    }
                } elseif {[[$shape getTechLayer] getName] in {M5 M6 M7}} {
                    lappend upper $shape
                }
            }
        }
        foreach foot $feet {
            lassign [$foot getViaXY] x y
            set stack [list $foot]
            foreach shape $upper {
                set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
                if {abs($cx - $x) < $reach && abs($cy - $y) < $reach} {
                    lappend stack $shape
                }
            }
            foreach dx [list [expr {-$step}] $step] {
                if {$x + $dx < [$box xMin] + $pin_side || $x + $dx > [$box xMax] - $reach} continue
                foreach shape $stack {
                    set swire [$shape getSWire]
                    if {[$shape isVia]} {
                        lassign [$shape getViaXY] vx vy
                        set via [$shape getBlockVia]
                        if {$via eq "NULL"} {
                            set via [$shape getTechVia]
                        }
                        odb::dbSBox_create $swire $via [expr {$vx + $dx}] $vy [$shape getWireShapeType]
                    } else {
                        odb::dbSBox_create $swire [$shape getTechLayer] [expr {[$shape xMin] + $dx}] [$shape yMin] \
                            [expr {[$shape xMax] + $dx}] [$shape yMax] [$shape getWireShapeType]
                    }
                }
                incr copied
            }
        }
    }
    puts "top grid: [$inst getName] gets $copied copied stacks"
}

# V7 ENCLOSURE
# pdngen takes the M8_M7 rule's M7 enclosure of zero, so a V7 over a lone M7 pad breaks
# V7.M7.EN.1. Each generated V7 gets 11 nm of M7 along its track, which stays on the pad's
# own free track.
set enclosure [expr {round(0.011 * $dbu)}]
set widened 0
foreach via [$block getVias] {
    if {![$via hasParams]} continue
    set params [$via getViaParams]
    if {[[$params getBottomLayer] getName] ne "M7" || [$params getYBottomEnclosure] >= $enclosure} continue
    $params setYBottomEnclosure $enclosure
    $via setViaParams $params
    incr widened
}
puts "top grid: $widened V7 definitions enclosed"

# pdngen's M9 pieces beyond the die, cut back to it
set m9 [$tech findLayer M9]
set die [$block getDieArea]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            set low [expr {max([$box yMin], [$die yMin])}]
            set high [expr {min([$box yMax], [$die yMax])}]
            if {$low == [$box yMin] && $high == [$box yMax]} continue
            set shape [list [$box xMin] $low [$box xMax] $high]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $m9 {*}$shape STRIPE
        }
    }
}

# M8 MESH
# M8 runs east to west over the whole die, a strap over every rail and over every supply pin
# of a bank or an SRAM, so that the stacks below end inside a strap of their own net. Between
# two pins of a bank more straps alternate at about the rail pitch. The straps are 0.2 um wide,
# which leaves the M8 spacing between neighbours of the two nets.
set strap_width [expr {round($::env(TOP_M8_WIDTH) * $dbu)}]
set m8_straps {}

proc add_m8_strap {net x0 x1 centre} {
    upvar 1 m8 m8 strap_width strap_width m8_straps m8_straps block block die die
    if {$centre - $strap_width / 2 < [$die yMin] || $centre + $strap_width / 2 > [$die yMax]} return
    set wire [lindex [[$block findNet $net] getSWires] 0]
    odb::dbSBox_create $wire $m8 $x0 [expr {$centre - $strap_width / 2}] $x1 [expr {$centre + $strap_width / 2}] STRIPE
    lappend m8_straps [list $net $x0 $x1 $centre]
}

set m2 [$tech findLayer M2]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m2 || [$box getDX] < [$box getDY]} continue
            add_m8_strap [$net getName] [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
}

# The straps over a macro reach into its halo to the M9 straps that also cross the rows beside
# it, which joins the macro's mesh to the rows' mesh. Without that the header SRAM was fed only
# along M9 from the rows south of it.
set reach [expr {round(($::env(MACRO_ROWS_HALO_X) - 0.1) * $dbu)}]
set fill_pitch [expr {round(0.27 * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $reach, [$die xMin])}]
    set x1 [expr {min([$box xMax] + $reach, [$die xMax])}]
    set transform [$inst getTransform]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set pin [$shape getBox]
                $transform apply $pin
                if {[$pin dx] < [$box dx] / 2} continue
                lappend pins [list [expr {([$pin yMin] + [$pin yMax]) / 2}] [$net getName]]
            }
        }
    }
    set pins [lsort -integer -index 0 -unique $pins]
    set sram [string match fakeram* [$master getName]]
    foreach pin $pins next [lrange $pins 1 end] {
        lassign $pin centre net
        add_m8_strap $net $x0 $x1 $centre
        if {$next eq "" || $sram} continue
        # fill between pins, an even count between pins of the two nets
        lassign $next upper upper_net
        set count [expr {($upper - $centre) / $fill_pitch - 1}]
        if {($count % 2 == 1) == ($upper_net ne $net)} {
            incr count -1
        }
        for {set k 1} {$k <= $count} {incr k} {
            set other [expr {$k % 2 ? ($net eq "VDD" ? "VSS" : "VDD") : $net}]
            add_m8_strap $other $x0 $x1 [expr {$centre + $k * ($upper - $centre) / ($count + 1)}]
        }
    }
}
puts "top grid: [llength $m8_straps] M8 straps"

# V8 ARRAYS
# Every crossing of an M8 strap with an M9 strap of its net gets an array of V8 cuts at the
# 0.114 um pitch, and the single cuts of pdngen's stacks go, since the arrays cover them.
set gone 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} continue
            set via [$shape getBlockVia]
            if {$via eq "NULL"} {
                set via [$shape getTechVia]
            }
            if {[[$via getBottomLayer] getName] eq "M8"} {
                odb::dbSBox_destroy $shape
                incr gone
            }
        }
    }
}

set v8 [$tech findLayer V8]
set rule [$tech findViaGenerateRule M9_M8]
set cut [expr {round(0.04 * $dbu)}]
set cut_pitch [expr {round(0.114 * $dbu)}]
set m9_enclosure [expr {round(0.02 * $dbu)}]
set arrays {}
proc v8_array {width height} {
    upvar 1 arrays arrays block block rule rule m8 m8 m9 m9 v8 v8 cut cut cut_pitch cut_pitch m9_enclosure m9_enclosure
    set columns [expr {($width - 2 * $m9_enclosure - $cut) / $cut_pitch + 1}]
    set rows [expr {($height - $cut) / $cut_pitch + 1}]
    if {$columns < 1 || $rows < 1} {
        return NULL
    }
    set key ${columns}x$rows
    if {![dict exists $arrays $key] && [$block findVia top_v8_$key] ne "NULL"} {
        dict set arrays $key [$block findVia top_v8_$key]
    } elseif {![dict exists $arrays $key]} {
        set via [odb::dbVia_create $block top_v8_$key]
        $via setViaGenerateRule $rule
        set params [$via getViaParams]
        $params setBottomLayer $m8
        $params setCutLayer $v8
        $params setTopLayer $m9
        $params setXCutSize $cut
        $params setYCutSize $cut
        $params setXCutSpacing [expr {$cut_pitch - $cut}]
        $params setYCutSpacing [expr {$cut_pitch - $cut}]
        $params setNumCutCols $columns
        $params setNumCutRows $rows
        $params setXTopEnclosure $m9_enclosure
        $via setViaParams $params
        dict set arrays $key $via
    }
    return [dict get $arrays $key]
}

set m9_straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                dict lappend m9_straps [$net getName] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
}
set placed 0
foreach strap $m8_straps {
    lassign $strap net x0 x1 centre
    set wire [lindex [[$block findNet $net] getSWires] 0]
    foreach m9_strap [dict get $m9_straps $net] {
        lassign $m9_strap sx0 sx1 sy0 sy1
        if {$centre - $strap_width / 2 < $sy0 || $centre + $strap_width / 2 > $sy1} continue
        set left [expr {max($x0, $sx0)}]
        set right [expr {min($x1, $sx1)}]
        set via [v8_array [expr {$right - $left}] $strap_width]
        if {$via eq "NULL"} continue
        odb::dbSBox_create $wire $via [expr {($left + $right) / 2}] $centre STRIPE
        incr placed
    }
}
puts "top grid: $gone single V8 cuts replaced by $placed V8 arrays"

# supply pins cut back with them
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        set shapes {}
        set clipped 0
        foreach box [$pin getBoxes] {
            set low [expr {max([$box yMin], [$die yMin])}]
            set high [expr {min([$box yMax], [$die yMax])}]
            if {$low != [$box yMin] || $high != [$box yMax]} {
                set clipped 1
            }
            lappend shapes [list [$box getTechLayer] [$box xMin] $low [$box xMax] $high]
        }
        if {!$clipped} continue
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $term]
        foreach shape $shapes {
            odb::dbBox_create $pin {*}$shape
        }
        $pin setPlacementStatus FIRM
    }
}

source $::env(PROJECT_DIR)/flow/supply_pins.tcl
