# REVISION TIES BESIDE THE READ MULTIPLEXER
# Each pair of revision ties is placed in a free stretch of row next to the gate that its used
# tie drives, with the twin on the far side, and fixed there. The later legalization moves the
# other cells round them. A revision then changes a bit with a short wire on the lower metals.

set block [ord::get_db_block]
set pattern $::env(REVISION_TIES)

proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getNet]
        }
    }
    return NULL
}

# PAIRS AND READERS
set pairs [dict create]
foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    if {![regexp {g_bit\\?\[([0-9]+)\\?\]\.u_(high|low)$} [$inst getName] -> bit side]} {
        error "revision ties: [$inst getName] is no tie of a bit"
    }
    dict set pairs $bit $side $inst
}
if {[dict size $pairs] != 8} {
    error "revision ties: [dict size $pairs] bits found, not 8"
}

set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        lappend obstacles [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend obstacles $box
    }
}

proc overlaps {x_low y_low x_high y_high boxes} {
    foreach box $boxes {
        if {$x_low < [$box xMax] && $x_high > [$box xMin] && $y_low < [$box yMax] && $y_high > [$box yMin]} {
            return 1
        }
    }
    return 0
}

# PLACEMENT
# Rows within 2 um of the reader and sites within 20 um of it are searched.
set dbu [$block getDbUnitsPerMicron]
set reach_y [expr {2 * $dbu}]
set reach_x [expr {20 * $dbu}]
set taken {}
set rows [$block getRows]
foreach bit [lsort -integer [dict keys $pairs]] {
    set high [dict get $pairs $bit high]
    set low [dict get $pairs $bit low]
    set used {}
    foreach inst [list $high $low] {
        set net [output_net $inst]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            lappend used $inst
        }
    }
    if {[llength $used] != 1} {
        error "revision ties: bit $bit has [llength $used] ties in use, not 1"
    }
    set used [lindex $used 0]
    set twin [expr {$used eq $high ? $low : $high}]
    set net [output_net $used]
    set readers [lmap pin [$net getITerms] {expr {[$pin getInst] ne $used ? [$pin getInst] : [continue]}}]
    if {[llength $readers] != 1 || [llength [$net getBTerms]]} {
        error "revision ties: bit $bit drives [llength $readers] cells, not the read multiplexer alone"
    }
    set reader [lindex $readers 0]
    lassign [$reader getLocation] reader_x reader_y
    set width [expr {[[$used getMaster] getWidth] + [[$twin getMaster] getWidth]}]

    # nearest rows first, and in each row the nearest free sites either side of the reader
    set near {}
    foreach box $obstacles {
        if {[$box xMax] > $reader_x - $reach_x - $width && [$box xMin] < $reader_x + $reach_x + $width &&
            [$box yMax] > $reader_y - 2 * $reach_y && [$box yMin] < $reader_y + 2 * $reach_y} {
            lappend near $box
        }
    }
    set candidates {}
    foreach row $rows {
        set box [$row getBBox]
        set rise [expr {abs([$box yMin] - $reader_y)}]
        if {$rise > $reach_y} continue
        lappend candidates [list $rise $row]
    }
    set spot {}
    foreach candidate [lsort -integer -index 0 $candidates] {
        set row [lindex $candidate 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set start [expr {[$box xMin] + (($reader_x - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step * $site < $reach_x && ![llength $spot]} {incr step} {
            foreach x [list [expr {$start + $step * $site}] [expr {$start - ($step + 1) * $site}]] {
                if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
                set y [$box yMin]
                set y_high [expr {$y + [[$used getMaster] getHeight]}]
                if {[overlaps $x $y [expr {$x + $width}] $y_high [concat $near $taken]]} continue
                set spot [list $x $y [$row getOrient] [expr {$x >= $reader_x}]]
                break
            }
        }
        if {[llength $spot]} break
    }
    if {![llength $spot]} {
        error "revision ties: no free row beside [$reader getName] for bit $bit"
    }

    # the used tie takes the end nearer the reader
    lassign $spot x y orient after
    if {$after} {
        set order [list $used $twin]
    } else {
        set order [list $twin $used]
    }
    foreach inst $order {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    lappend taken {*}[lmap inst $order {$inst getBBox}]
    puts [format "revision bit %d: %s and %s at (%.3f, %.3f) um beside %s" $bit [[$used getMaster] getName] \
        [[$twin getMaster] getName] [expr {double([lindex $spot 0]) / $dbu}] \
        [expr {double($y) / $dbu}] [$reader getName]]
}
