set limit 12.0                        ;# um, widest plain channel
set stretch 20.0                      ;# um of a logic region's length checked at a time

proc fail {text} {
    puts "FAIL: $text"
    exit 1
}

if {![info exists ::env(STAGE_DB)] || ![file exists $::env(STAGE_DB)]} {
    fail "no database in STAGE_DB"
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
    expr {double($value) / $::dbu}
}

# BANKS AND CELLS
set banks {}
foreach index {0 1 2 3} {
    set inst [$block findInst u_bank$index]
    if {$inst eq "NULL"} {
        fail "no instance u_bank$index"
    }
    if {![$inst isPlaced]} {
        fail "u_bank$index is not placed"
    }
    set box [$inst getBBox]
    dict set banks u_bank$index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set rows [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

# GAPS
# Each bank side faces the nearest bank across from it, or else the die edge. A gap is
# {name axis low high from to}: it spans low..high across its width and from..to along it.
set gaps {}
dict for {name box} $banks {
    lassign $box x0 y0 x1 y1
    foreach side {west east south north} {
        switch $side {
            west  { set axis x; set edge $x0; set limit_edge [lindex $die_box 0]; set span [list $y0 $y1] }
            east  { set axis x; set edge $x1; set limit_edge [lindex $die_box 2]; set span [list $y0 $y1] }
            south { set axis y; set edge $y0; set limit_edge [lindex $die_box 1]; set span [list $x0 $x1] }
            north { set axis y; set edge $y1; set limit_edge [lindex $die_box 3]; set span [list $x0 $x1] }
        }
        set facing "die edge"
        set other_edge $limit_edge
        lassign $span from to
        dict for {other other_box} $banks {
            if {$other eq $name} continue
            lassign $other_box ox0 oy0 ox1 oy1
            if {$axis eq "x"} {
                set overlap_from [expr {max($from, $oy0)}]
                set overlap_to [expr {min($to, $oy1)}]
                set near [expr {$side eq "west" ? $ox1 : $ox0}]
            } else {
                set overlap_from [expr {max($from, $ox0)}]
                set overlap_to [expr {min($to, $ox1)}]
                set near [expr {$side eq "south" ? $oy1 : $oy0}]
            }
            if {$overlap_to <= $overlap_from} continue
            if {($side in {west south} && $near <= $edge && $near >= $other_edge) ||
                ($side in {east north} && $near >= $edge && $near <= $other_edge)} {
                set other_edge $near
                set facing $other
                set from $overlap_from
                set to $overlap_to
            }
        }
        set low [expr {min($edge, $other_edge)}]
        set high [expr {max($edge, $other_edge)}]
        # A gap between two banks is met from both sides: keep it once.
        set key [list $axis $low $high $from $to]
        if {$facing ne "die edge" && [info exists seen($key)]} continue
        set seen($key) 1
        lappend gaps [list "$name $side to $facing" $axis $low $high $from $to]
    }
}

proc inside {point axis low high from to} {
    lassign $point x y
    if {$axis eq "x"} {
        return [expr {$x > $low && $x < $high && $y > $from && $y < $to}]
    }
    expr {$y > $low && $y < $high && $x > $from && $x < $to}
}

proc rows_in {axis low high from to} {
    set count 0
    foreach row $::rows {
        lassign $row x0 y0 x1 y1
        if {$axis eq "x"} {
            if {$x0 < $high && $x1 > $low && $y0 < $to && $y1 > $from} { incr count }
        } elseif {$y0 < $high && $y1 > $low && $x0 < $to && $x1 > $from} {
            incr count
        }
    }
    return $count
}

# REPORT
set failed 0
set widest_plain 0.0
puts "channels of [$block getName], $::env(STAGE_DB)"
foreach gap $gaps {
    lassign $gap name axis low high from to
    set width [um [expr {$high - $low}]]
    set length [um [expr {$to - $from}]]
    set logic 0
    foreach point $cells {
        incr logic [inside $point $axis $low $high $from $to]
    }
    set empty 0
    set pieces [expr {max(1, int(ceil($length / $stretch)))}]
    set step [expr {double($to - $from) / $pieces}]
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set piece_from [expr {$from + $piece * $step}]
        set piece_to [expr {$piece_from + $step}]
        set found 0
        foreach point $cells {
            if {[inside $point $axis $low $high $piece_from $piece_to]} {
                set found 1
                break
            }
        }
        if {!$found} {
            incr empty
        }
    }
    if {$width <= 0} {
        set kind "abutted"
    } elseif {$logic && !$empty} {
        set kind "logic region"
    } else {
        set kind "plain channel"
        set widest_plain [expr {max($widest_plain, $width)}]
    }
    set verdict ok
    if {$kind eq "plain channel" && $width > $limit} {
        set verdict "over $limit um"
        set failed 1
    }
    puts [format "  %-32s %7.2f um wide, %7.2f um long, %4d row pieces, %6d logic cells, %d of %d stretches empty: %s, %s" \
        $name $width $length [rows_in $axis $low $high $from $to] $logic $empty $pieces $kind $verdict]
}
puts [format "widest plain channel: %.2f um (limit %.0f um)" $widest_plain $limit]
if {$failed} {
    puts FAIL
    exit 1
}
puts PASS
exit 0
