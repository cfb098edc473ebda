source $::env(PLATFORM_DIR)/product/rules.tcl
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set name [$block getName]
set die [$block getDieArea]
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}
set supply_cut_layers {V7}

proc um {value} {
    set text [format %.4f [expr {double($value) / $::dbu}]]
    regsub {\.?0+$} $text {} text
    expr {$text eq "-" || $text eq "" ? "0" : $text}
}

proc rect_line {box} {
    lassign $box x0 y0 x1 y1
    return "        RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# PINS
set pins {}
set pin_holes [dict create]
set supply_pin_boxes [dict create]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set sig [$bterm getSigType]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$sig in {POWER GROUND}} {
                dict lappend supply_pin_boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            # A pin keeps its own spacing free, so the chip's wire can reach it across the edge.
            set space [[$box getTechLayer] getSpacing]
            dict lappend pin_holes $layer [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
                [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
        }
    }
    if {![llength $boxes]} {
        puts "pin [$bterm getName] has no shape"
        exit 1
    }
    lappend pins [list [$bterm getName] [$bterm getIoType] $sig $boxes]
}

# RESERVED TRACKS
# Each reserved line keeps the width of one wire and its spacing on both sides free.
set reserved_holes [dict create]
foreach layer_name [array names product_reserved] {
    lassign $product_reserved($layer_name) axis offset period
    set layer [$tech findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set step [expr {round($period * $dbu)}]
    set line [expr {round($offset * $dbu)}]
    set end [expr {$axis eq "y" ? [$die yMax] : [$die xMax]}]
    set start [expr {$axis eq "y" ? [$die yMin] : [$die xMin]}]
    set line [expr {$line + (($start - $line) / $step) * $step}]
    set count 0
    for {} {$line < $end} {incr line $step} {
        if {$line < $start} continue
        if {$axis eq "y"} {
            dict lappend reserved_holes $layer_name [list [$die xMin] [expr {$line - $half}] [$die xMax] [expr {$line + $half}]]
        } else {
            dict lappend reserved_holes $layer_name [list [expr {$line - $half}] [$die yMin] [expr {$line + $half}] [$die yMax]]
        }
        incr count
    }
    set reserved_count($layer_name) $count
}

# SUPPLY SHAPES
# The via stacks of the grid lie inside the M8 and M9 straps, so only their V7 cuts are added,
# because the reserved M7 tracks run beside them.
set supply_shapes [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                foreach shape [$box getViaBoxes] {
                    set layer [[$shape getTechLayer] getName]
                    if {$layer in $supply_cut_layers} {
                        dict set supply_shapes $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] 1
                    }
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer in $supply_layers} {
                dict set supply_shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
            }
        }
    }
}

proc contained {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} {
            return 1
        }
    }
    return 0
}

# outline less the holes, as rectangles in slabs along y
proc outline_less {outline holes} {
    lassign $outline left bottom right top
    set cuts [list $bottom $top]
    set clipped {}
    foreach hole $holes {
        lassign $hole x0 y0 x1 y1
        set x0 [expr {max($x0, $left)}]
        set x1 [expr {min($x1, $right)}]
        set y0 [expr {max($y0, $bottom)}]
        set y1 [expr {min($y1, $top)}]
        if {$x0 >= $x1 || $y0 >= $y1} continue
        lappend clipped [list $x0 $y0 $x1 $y1]
        lappend cuts $y0 $y1
    }
    set cuts [lsort -integer -unique $cuts]
    set clipped [lsort -integer -index 1 $clipped]
    set boxes {}
    set open {}
    for {set index 0} {$index < [llength $cuts] - 1} {incr index} {
        set y0 [lindex $cuts $index]
        set y1 [lindex $cuts [expr {$index + 1}]]
        set spans {}
        foreach hole $clipped {
            if {[lindex $hole 1] > $y0} break
            if {[lindex $hole 3] >= $y1} {
                lappend spans [list [lindex $hole 0] [lindex $hole 2]]
            }
        }
        set x $left
        set pieces {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span s0 s1
            if {$s0 > $x} {
                lappend pieces [list $x $s0]
            }
            set x [expr {max($x, $s1)}]
        }
        if {$x < $right} {
            lappend pieces [list $x $right]
        }
        # a piece that continues the one below grows it instead of starting a new rectangle
        set next {}
        foreach piece $pieces {
            if {[dict exists $open $piece]} {
                dict set next $piece [dict get $open $piece]
            } else {
                dict set next $piece $y0
            }
        }
        dict for {piece start} $open {
            if {![dict exists $next $piece]} {
                lappend boxes [list [lindex $piece 0] $start [lindex $piece 1] $y0]
            }
        }
        set open $next
    }
    dict for {piece start} $open {
        lappend boxes [list [lindex $piece 0] $start [lindex $piece 1] $top]
    }
    return $boxes
}

# OBSTRUCTIONS
# Signal layers are closed over the outline but for the pins and the reserved tracks, and the
# supply layers only where the block's own supply shapes lie.
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstructions {}
foreach layer_name $signal_layers {
    set holes {}
    foreach source {pin_holes reserved_holes} {
        if {[dict exists [set $source] $layer_name]} {
            lappend holes {*}[dict get [set $source] $layer_name]
        }
    }
    lappend obstructions $layer_name [outline_less $outline $holes]
}
foreach layer_name [concat $supply_cut_layers $supply_layers] {
    if {![dict exists $supply_shapes $layer_name]} {
        puts "no supply shapes on $layer_name"
        exit 1
    }
    set pin_boxes [expr {[dict exists $supply_pin_boxes $layer_name] ? [dict get $supply_pin_boxes $layer_name] : {}}]
    set boxes {}
    foreach box [dict keys [dict get $supply_shapes $layer_name]] {
        if {![contained $box $pin_boxes]} {
            lappend boxes $box
        }
    }
    lappend obstructions $layer_name [lsort -integer -index 1 [lsort -integer -index 0 $boxes]]
}

# LEF
set file [open $::env(ABSTRACT_LEF) w]
puts $file "# Generated by scripts/top_abstract.tcl (make handoff) from [file tail $::env(STAGE_DB)]"
puts $file "VERSION 5.8 ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file "UNITS\n    DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $file "MACRO $name"
puts $file "    CLASS BLOCK ;"
puts $file "    FOREIGN $name [um [$die xMin]] [um [$die yMin]] ;"
puts $file "    ORIGIN [um [expr {-[$die xMin]}]] [um [expr {-[$die yMin]}]] ;"
puts $file "    SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $file "    SYMMETRY X Y ;"
foreach pin $pins {
    lassign $pin pin_name direction sig boxes
    set use [dict get {SIGNAL SIGNAL CLOCK CLOCK POWER POWER GROUND GROUND RESET SIGNAL SCAN SIGNAL TIEOFF SIGNAL ANALOG ANALOG} $sig]
    puts $file "    PIN $pin_name"
    puts $file "        DIRECTION $direction ;"
    puts $file "        USE $use ;"
    puts $file "        PORT"
    set current ""
    foreach box [lsort -index 0 $boxes] {
        if {[lindex $box 0] ne $current} {
            set current [lindex $box 0]
            puts $file "        LAYER $current ;"
        }
        puts $file "    [rect_line [lrange $box 1 end]]"
    }
    puts $file "        END"
    puts $file "    END $pin_name"
}
puts $file "    OBS"
foreach {layer_name boxes} $obstructions {
    puts $file "        LAYER $layer_name ;"
    foreach box $boxes {
        puts $file "    [rect_line $box]"
    }
}
puts $file "    END"
puts $file "END $name\n\nEND LIBRARY"
close $file

puts "abstract: [llength $pins] pins, written to $::env(ABSTRACT_LEF)"
foreach {layer_name boxes} $obstructions {
    set extra [expr {[info exists reserved_count($layer_name)] ? ", $reserved_count($layer_name) reserved tracks left open" : ""}]
    puts "  $layer_name: [llength $boxes] obstruction rectangles$extra"
}
