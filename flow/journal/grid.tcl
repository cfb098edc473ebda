set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set dbu [$tech getDbUnitsPerMicron]

# RAIL STACKS
# pdngen stacks every rail to every M9 strap of its net. Down each strap that puts an M4 and an
# M6 pad in every second row, and the column's east-west buses overflowed those gcell columns
# by a track. Each rail keeps the stacks of every second strap of its net, the next rail of
# the net those of the others, which leaves a stack every 16 um along a rail. A piece of rail
# with a single stack keeps it.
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
        foreach foot $piece {
            if {($index + $parity) % 2} {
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

# M8 STRAPS
# An M8 strap lies over every rail, on the rail's own net, so the rail's stacks to M9 pass
# through it and join it to every M9 strap it crosses. The straps spread the bump current
# sideways in the column and the arms, where M9 runs only north to south. They are 0.2 um wide,
# which leaves the M8 spacing to the neighbouring rail's strap of the other net.
set strap_width [expr {round($::env(TOP_M8_WIDTH) * $dbu)}]
set m2 [$tech findLayer M2]
set die [$block getDieArea]
set m8_straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set wire [lindex [$net getSWires] 0]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m2 || [$box getDX] < [$box getDY]} continue
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set low [expr {$centre - $strap_width / 2}]
            set high [expr {$centre + $strap_width / 2}]
            if {$low < [$die yMin] || $high > [$die yMax]} continue
            odb::dbSBox_create $wire $m8 [$box xMin] $low [$box xMax] $high STRIPE
            dict lappend m8_straps [$net getName] [list [$box xMin] [$box xMax] $centre]
        }
    }
}
puts "top grid: [llength [concat {*}[dict values $m8_straps]]] M8 straps"

# SRAM STACKS
# Over an SRAM, whose obstructions cover M1 to M4, M6 is the only horizontal routing layer, and
# pdngen drops a stack at every M4 supply stripe under every M9 strap, one each 0.38 um down the
# strap. Every second stripe of each net keeps its stack, which halves the M6 pads in the way
# and still leaves some 270 single-cut stacks for the SRAM's 6 mA.
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $dbu}]
    set y0 [expr {[$box yMin] - $dbu}]
    set x1 [expr {[$box xMax] + $dbu}]
    set y1 [expr {[$box yMax] + $dbu}]
    set dropped 0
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
                    } elseif {$bottom in {M5 M6 M7 M8}} {
                        lappend upper $shape
                    }
                } elseif {[[$shape getTechLayer] getName] in {M5 M6 M7 M8}} {
                    lappend upper $shape
                }
            }
        }
        set rows [lsort -integer -unique [lmap foot $feet {lindex [$foot getViaXY] 1}]]
        set kept {}
        set index 0
        foreach row $rows {
            if {$index % 2 == 0} {
                dict set kept $row 1
            }
            incr index
        }
        set gone {}
        foreach foot $feet {
            lassign [$foot getViaXY] x y
            if {![dict exists $kept $y]} {
                lappend gone [list $x $y]
                odb::dbSBox_destroy $foot
                incr dropped
            }
        }
        set reach [expr {round(0.3 * $dbu)}]
        foreach shape $upper {
            set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
            foreach foot $gone {
                lassign $foot x y
                if {abs($cx - $x) < $reach && abs($cy - $y) < $reach} {
                    odb::dbSBox_destroy $shape
                    break
                }
            }
        }
    }
    puts "top grid: [$inst getName] drops $dropped stacks"
}

# M9 STRAPS IN THE COLUMN
# The column draws most of the top's current, and pdngen's M9 straps alone leave its middle
# too far from the bumps. A strap is added halfway between each two of them, over the column
# only, where the M8 straps lie, on the net opposite to its western neighbour. It joins only
# the M8 straps, by V8 cuts at 0.114 um pitch, so it adds no via stack through the routing
# layers.
set m9 [$tech findLayer M9]
set via [$tech findVia VIA89]
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9 && [$box getDY] == [$die dy]} {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box getDX] [$net getName]]
            }
        }
    }
}
set straps [lsort -integer -index 0 -unique $straps]

set west [$die xMin]
set east [$die xMax]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] < [$die xMax] / 2} {
        set west [expr {max($west, [$box xMax])}]
    } else {
        set east [expr {min($east, [$box xMin])}]
    }
}

# Within a micron of the die edges pdngen joins the end rails of the column's pieces with short
# M9 straps and stacks of its own. A new strap that crosses one puts no V8 cuts there.
set bottom [expr {[$die yMin] + $dbu}]
set top [expr {[$die yMax] - $dbu}]
set cut_pitch [expr {round(0.114 * $dbu)}]
set added 0
set cuts 0
# pdngen's short M9 pieces, cut back to the die
set pieces {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9 || [$box getDY] >= [$die dy]} continue
            set shape [list [$box xMin] [expr {max([$box yMin], [$die yMin])}] \
                [$box xMax] [expr {min([$box yMax], [$die yMax])}]]
            if {[lindex $shape 1] != [$box yMin] || [lindex $shape 3] != [$box yMax]} {
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $m9 {*}$shape STRIPE
            }
            dict lappend pieces [$net getName] $shape
        }
    }
}

# M9 keeps 1 um from a strap over 1 um wide along its length, so the new straps are 0.8 um
# wide. Each ends short of any piece of the other net it would meet at the die edges.
set width [expr {round(0.8 * $dbu)}]
set spacing [expr {round(0.5 * $dbu)}]
for {set i 0} {$i < [llength $straps] - 1} {incr i} {
    lassign [lindex $straps $i] left strap_width left_net
    set middle [expr {($left + [lindex $straps $i+1 0]) / 2}]
    if {$middle - $width / 2 < $west || $middle + $width / 2 > $east} continue
    set net_name [expr {$left_net eq "VDD" ? "VSS" : "VDD"}]
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    set low [$die yMin]
    set high [$die yMax]
    set first $low
    set last $high
    foreach piece [concat {*}[dict values $pieces]] {
        lassign $piece px0 py0 px1 py1
        if {$px1 + $spacing >= $middle - $width / 2 && $px0 - $spacing <= $middle + $width / 2} {
            set first $bottom
            set last $top
        }
    }
    if {[dict exists $pieces $other]} {
        foreach piece [dict get $pieces $other] {
            lassign $piece px0 py0 px1 py1
            if {$px1 + $spacing < $middle - $width / 2 || $px0 - $spacing > $middle + $width / 2} continue
            if {$py0 < [$die yMin] + [$die dy] / 2} {
                set low [expr {max($low, $py1 + $spacing)}]
            } else {
                set high [expr {min($high, $py0 - $spacing)}]
            }
        }
    }
    set net [$block findNet $net_name]
    set wire [lindex [$net getSWires] 0]
    odb::dbSBox_create $wire $m9 [expr {$middle - $width / 2}] $low [expr {$middle + $width / 2}] $high STRIPE
    incr added
    foreach strap [dict get $m8_straps $net_name] {
        lassign $strap x0 x1 y
        if {$x0 > $middle - $width / 2 || $x1 < $middle + $width / 2 || $y < max($first, $low) || $y > min($last, $high)} continue
        for {set k -3} {$k <= 3} {incr k} {
            odb::dbSBox_create $wire $via [expr {$middle + $k * $cut_pitch}] $y STRIPE
            incr cuts
        }
    }
}
puts "top grid: $added M9 straps in the column, $cuts V8 cuts"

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
