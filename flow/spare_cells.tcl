# SPARE CELL GROUPS
# The groups are laid before the first global placement, once the macros, taps and grid
# stand. Each rectangle of rows is cut into equal cells no larger than SPARE_PITCH on a side,
# and a group is placed on the free sites nearest the middle of each cell.

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PRODUCT_RULES_TCL)

set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# {kind master}, west to east
set flavour R
set kinds {
    tie TIELOx1
    inv INVx1
    nand NAND2x1
    nor NOR2x1
    mux AO22x1
    flop SDFHx1
    gate ICGx1
    buf BUFx2
}

# GROUP FOOTPRINT
# Padded masters keep the product padding inside the group and at its ends. The placer keeps
# the padding of both neighbours, so two padded masters stand two paddings apart.
set padded [dict create]
foreach name $product_padded_masters {
    dict set padded $name 1
}
set padding [expr {$product_padding_sites * $site_width}]
set offsets {}
set width 0
set last_padded 0
foreach {kind name} $kinds {
    set master [$db findMaster ${name}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
        error "no master ${name}_ASAP7_75t_$flavour"
    }
    set is_padded [dict exists $padded [$master getName]]
    if {$width > 0} {
        incr width [expr {($is_padded + $last_padded) * $padding}]
    } elseif {$is_padded} {
        set width $padding
    }
    dict set offsets $kind [list $master $width]
    incr width [$master getWidth]
    set last_padded $is_padded
}
if {$last_padded} {
    incr width $padding
}

# PORT NETS
proc port_net {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "spare cells: port $name missing or unconnected"
    }
    return [$term getNet]
}
set clock_net [port_net clk]
set scan_net [port_net scan_en]

# ROW RECTANGLES
# Rows of the same span that follow each other form one rectangle of the logic area.
set spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [list [$box xMin] [$box xMax]] $row
}
set rectangles {}
dict for {span rows} $spans {
    set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
    set run {}
    foreach row $rows {
        if {[llength $run] && [[$row getBBox] yMin] != [[[lindex $run end] getBBox] yMax]} {
            lappend rectangles [list $span $run]
            set run {}
        }
        lappend run $row
    }
    lappend rectangles [list $span $run]
}

# OBSTACLES
# Taps and the groups already laid, by row height, and every placement blockage.
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# free spans of a row, {x0 x1}, on whole sites from the row origin
proc free_spans {row} {
    upvar 1 taken taken blockages blockages
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set cuts {}
    if {[dict exists $taken $y0]} {
        lappend cuts {*}[dict get $taken $y0]
    }
    foreach blockage $blockages {
        lassign $blockage bx0 by0 bx1 by1
        if {$by0 < $y1 && $by1 > $y0} {
            lappend cuts [list $bx0 $bx1]
        }
    }
    set spans {}
    set start [$box xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cx0 cx1
        if {$cx0 > $start} {
            lappend spans [list $start [expr {min($cx0, [$box xMax])}]]
        }
        set start [expr {max($start, $cx1)}]
    }
    if {$start < [$box xMax]} {
        lappend spans [list $start [$box xMax]]
    }
    return $spans
}

# nearest free place of the footprint to {x y}, as {row x distance}
proc nearest_place {rows x y} {
    upvar 1 taken taken blockages blockages width width site_width site_width row_height row_height
    set best {}
    set best_distance inf
    set order [lmap row $rows {list $row [expr {abs([[$row getBBox] yMin] + $row_height / 2 - $y)}]}]
    foreach entry [lsort -real -index 1 $order] {
        set row [lindex $entry 0]
        set row_y [expr {[[$row getBBox] yMin] + $row_height / 2}]
        set dy [expr {abs($row_y - $y)}]
        if {$dy > $best_distance} break
        set origin [[$row getBBox] xMin]
        foreach span [free_spans $row] {
            lassign $span low high
            set low [expr {$origin + (($low - $origin + $site_width - 1) / $site_width) * $site_width}]
            if {$high - $low < $width} continue
            set want [expr {$origin + round(($x - $width / 2.0 - $origin) / $site_width) * $site_width}]
            set left [expr {min(max($want, $low), $origin + (($high - $width - $origin) / $site_width) * $site_width)}]
            set distance [expr {hypot($left + $width / 2.0 - $x, $dy)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $row $left $distance]
            }
        }
    }
    return $best
}

# GROUPS
set group 0
set moved 0.0
set cells 0
set area 0
foreach rectangle $rectangles {
    lassign $rectangle span rows
    lassign $span x0 x1
    set y0 [[[lindex $rows 0] getBBox] yMin]
    set y1 [[[lindex $rows end] getBBox] yMax]
    set columns [expr {int(ceil(double($x1 - $x0) / $pitch))}]
    set lines [expr {int(ceil(double($y1 - $y0) / $pitch))}]
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
            set y [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]
            set place [nearest_place $rows $x $y]
            if {![llength $place]} {
                error "spare cells: no free place for a group near [ord::dbu_to_microns [expr {round($x)}]]\
                    [ord::dbu_to_microns [expr {round($y)}]] um"
            }
            lassign $place row left distance
            set moved [expr {max($moved, $distance)}]
            set row_y [[$row getBBox] yMin]

            set low [odb::dbNet_create $block spare_${group}_low]
            foreach {kind name} $kinds {
                lassign [dict get $offsets $kind] master offset
                set inst [odb::dbInst_create $block $master spare_${group}_$kind]
                $inst setOrient [$row getOrient]
                $inst setLocation [expr {$left + $offset}] $row_y
                $inst setPlacementStatus FIRM
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} {
                        if {$kind eq "tie"} {
                            $iterm connect $low
                        }
                        continue
                    }
                    if {![$iterm isInputSignal]} continue
                    switch [[$iterm getMTerm] getName] {
                        CLK { $iterm connect $clock_net }
                        SE { $iterm connect $scan_net }
                        SI {}
                        default { $iterm connect $low }
                    }
                }
                # The tree builder and the scan stitch connect the flop and the clock gate,
                # which a dont_touch cell refuses (ODB-0370), so those two stay free.
                if {$kind ni {flop gate}} {
                    $inst setDoNotTouch 1
                }
                incr cells
                incr area [expr {[$master getWidth] * [$master getHeight]}]
            }
            $low setDoNotTouch 1
            dict lappend taken $row_y [list $left [expr {$left + $width}]]
            incr group
        }
    }
}
global_connect

puts [format "spare cells: %d groups of %d cells, %d cells, %.2f um2, footprint %.3f um, largest move %.2f um" \
    $group [expr {[llength $kinds] / 2}] $cells [expr {double($area) / [ord::microns_to_dbu 1] / [ord::microns_to_dbu 1]}] \
    [ord::dbu_to_microns $width] [ord::dbu_to_microns [expr {round($moved)}]]]
