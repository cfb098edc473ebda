proc fail {text} {
    puts "FAIL: $text"
    puts FAIL
    exit 1
}

foreach name {STAGE_DB SPARE_REACH} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {![file exists $::env(STAGE_DB)]} {
    fail "no database $::env(STAGE_DB)"
}
read_db $::env(STAGE_DB)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_REACH) * $dbu}]
puts "spare report: [$block getName], $::env(STAGE_DB)"

# {kind master patterns}
set kinds {
    inversion {INV*}
    nand {NAND2*}
    nor {NOR2*}
    and-or {AO22* AOI22*}
    buffer {BUF*}
    register {SDFH*}
    clock-gate {ICG*}
}

proc kind_of {master} {
    foreach {kind patterns} $::kinds {
        foreach pattern $patterns {
            if {[string match $pattern $master]} {
                return $kind
            }
        }
    }
    return ""
}

proc is_physical {master} {
    expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match FILLER* [$master getName]] ||
          [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# SPARES AND LOGIC CELLS
set groups [dict create]
set spares 0
set spare_area 0
set loose {}
set logic {}
set logic_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
        if {![$inst isFixed]} {
            lappend loose [$inst getName]
        }
        incr spares
        set spare_area [expr {$spare_area + $area}]
        set kind [kind_of [$master getName]]
        if {$kind ne ""} {
            dict lappend groups $group [list $kind {*}[centre $inst]]
        }
        continue
    }
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
    }
    lappend logic [list [$inst getName] {*}[centre $inst]]
    set logic_area [expr {$logic_area + $area}]
}
if {![llength $logic]} {
    fail "no standard cells in the logic area"
}

set by_kind [dict create]
dict for {group members} $groups {
    foreach member $members {
        lassign $member kind x y
        dict lappend by_kind $kind [list $x $y]
    }
}

# FARTHEST CELL FROM EACH KIND
proc farthest {cells places} {
    set worst -1.0
    set worst_cell ""
    foreach cell $cells {
        lassign $cell name x y
        set best inf
        foreach place $places {
            lassign $place px py
            set distance [expr {($px - $x) * ($px - $x) + ($py - $y) * ($py - $y)}]
            if {$distance < $best} {
                set best $distance
            }
        }
        if {$best > $worst} {
            set worst $best
            set worst_cell $cell
        }
    }
    list [expr {sqrt($worst)}] $worst_cell
}

proc microns {value} {
    format %.2f [expr {double($value) / $::dbu}]
}

set failed 0
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy]}]
puts [format "groups: %d, spare cells: %d, %.2f um2 (%.2f%% of the die, %.2f%% of the logic cell area)" \
    [dict size $groups] $spares [expr {$spare_area / $dbu / $dbu}] [expr {100.0 * $spare_area / $die_area}] \
    [expr {100.0 * $spare_area / $logic_area}]]
puts "logic cells: [llength $logic], reach limit [microns $reach] um"
puts [format "%-12s %7s %10s  %s" kind spares farthest cell]
foreach {kind patterns} $kinds {
    if {![dict exists $by_kind $kind]} {
        puts [format "%-12s %7d %10s  %s" $kind 0 - "no spare of this kind"]
        set failed 1
        continue
    }
    set places [dict get $by_kind $kind]
    lassign [farthest $logic $places] distance cell
    lassign $cell name x y
    set verdict ""
    if {$distance > $reach} {
        set verdict " over the limit"
        set failed 1
    }
    puts [format "%-12s %7d %7s um  %s at %s %s%s" $kind [llength $places] [microns $distance] $name \
        [microns $x] [microns $y] $verdict]
}
# Where each group stands: the centre of its cells, for the integration notes.
foreach group [lsort -integer [dict keys $groups]] {
    set sx 0.0
    set sy 0.0
    set members [dict get $groups $group]
    foreach member $members {
        lassign $member kind x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set count [llength $members]
    puts [format "group %3d at %8s %8s um, %d cells of the listed kinds" $group [microns [expr {$sx / $count}]] [microns [expr {$sy / $count}]] $count]
}
if {[llength $loose]} {
    puts "spare cells not fixed: [llength $loose] ([join [lrange $loose 0 4] {, }])"
    set failed 1
}
if {$failed} {
    puts FAIL
    exit 1
}
puts PASS
exit 0
