source $::env(PLATFORM_DIR)/product/rules.tcl
read_db $::env(STAGE_DB)

set level $::env(FLOORPLAN_LEVEL)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set report {}

proc um {value} {
    expr {double($value) / $::dbu}
}

proc fail {text} {
    lappend ::failures $text
}

proc note {text} {
    lappend ::report $text
}

# Settings of the level, as the flow's make reads them
set settings {}
foreach path [list $::env(FLOW_CONFIG) flow/floorplan.mk] {
    set channel [open $path r]
    foreach line [split [read $channel] \n] {
        if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $channel
}

proc setting {name} {
    if {![dict exists $::settings $name]} {
        fail "setting $name missing from $::env(FLOW_CONFIG)"
        return ""
    }
    return [dict get $::settings $name]
}

set width [um [$die dx]]
set height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        lappend taps $inst
    } else {
        lappend cells $inst
    }
}

proc area_of {insts} {
    set total 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set total [expr {$total + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $total
}

# OUTLINE AND UTILIZATION
if {$level eq "journal_bank"} {
    set rows [expr {round($height / 0.27)}]
    if {$rows != 368 || abs($height - 99.36) > 1e-6} {
        fail [format "bank outline is %.3f um tall, not 368 rows (99.36 um)" $height]
    }
} else {
    set aspect [expr {$width / $height}]
    if {$aspect < 1.5 || $aspect > 1.7} {
        fail [format "top outline %.1f x %.1f um is %.2f:1, not about 1.6:1" $width $height $aspect]
    }
}
note [format "outline %.3f x %.3f um" $width $height]

# Starting utilization: the synthesized cells and SRAMs over the core.
set synth_area ""
set channel [open $::env(SYNTH_CELLS) r]
foreach line [split [read $channel] \n] {
    regexp {Chip area for module .*:\s*([0-9.]+)} $line -> synth_area
}
close $channel
if {$synth_area eq ""} {
    fail "no chip area in $::env(SYNTH_CELLS)"
} elseif {$level eq "journal_bank"} {
    set start [expr {100.0 * $synth_area / $core_area}]
    note [format "starting utilization %.1f%% (synthesized %.0f um2)" $start $synth_area]
    if {abs($start - 54.0) > 2.0} {
        fail [format "bank starting utilization %.1f%% is off the 54%% target by more than 2 points" $start]
    }
}
# At the top the banks count as the outline of the top's own region, the cross.
set blocks [lmap inst $macros {expr {[string match fakeram* [[$inst getMaster] getName]] ? [continue] : $inst}}]
set rams [lmap inst $macros {expr {$inst in $blocks ? [continue] : $inst}}]
set region [expr {$core_area - [area_of $blocks]}]
set placed [expr {100.0 * ([area_of $cells] + [area_of $rams] + [area_of $taps]) / $region}]
note [format "placed utilization %.1f%% of %.0f um2 (%d cells, %d SRAMs, %d blocks)" $placed $region \
    [llength $cells] [llength $rams] [llength $blocks]]
if {$placed > 70.0} {
    fail [format "placed utilization %.1f%% is over 70%%" $placed]
}

# KEEP-OUTS
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[um [$box xMin]] - $halo_x}]
    set x1 [expr {[um [$box xMax]] + $halo_x}]
    set y0 [expr {[um [$box yMin]] - $halo_y}]
    set y1 [expr {[um [$box yMax]] + $halo_y}]
    foreach inst [concat $cells $taps] {
        set cell [$inst getBBox]
        if {[um [$cell xMax]] > $x0 && [um [$cell xMin]] < $x1 && [um [$cell yMax]] > $y0 && [um [$cell yMin]] < $y1} {
            incr intruders
            if {$intruders <= 3} {
                fail "[$inst getName] lies in the keep-out of [$macro getName]"
            }
        }
    }
}
note "keep-outs: $halo_x x $halo_y um around [llength $macros] macros, $intruders cells inside"

# PIN SIDES
proc side_of {term} {
    set box [$term getBBox]
    set edges {}
    if {[$box xMin] <= [$::die xMin]} { lappend edges west }
    if {[$box xMax] >= [$::die xMax]} { lappend edges east }
    if {[$box yMin] <= [$::die yMin]} { lappend edges south }
    if {[$box yMax] >= [$::die yMax]} { lappend edges north }
    return $edges
}

if {$level eq "journal_bank"} {
    set sides {* east}
} else {
    set sides {in_* west dr_* east rq_* south rs_* south reg_* north clk* north rst_* north scan_* north}
}
set misplaced 0
set pins 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    incr pins
    set name [$term getName]
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    set found [side_of $term]
    if {$wanted eq "" || $wanted ni $found} {
        incr misplaced
        if {$misplaced <= 3} {
            fail "pin $name is on [expr {$found eq {} ? {no edge} : $found}], not $wanted"
        }
    }
    if {$level eq "journal_bank" && [regexp {^(rt|wr)_data} $name]} {
        set y [um [expr {([[$term getBBox] yMin] + [[$term getBBox] yMax]) / 2}]]
        if {$y > $height / 2} {
            fail [format "bus pin %s at y %.1f um lies in the north half" $name $y]
        }
    }
}
note "pins: $pins signal pins, $misplaced off their side"

# BANK CLOCK PIN
# The bank's clock pin starts its trunk, so it lies on a trunk layer, centred on a routing track
# of that layer that is not a reserved one.
if {$level eq "journal_bank"} {
    set clock_term [$block findBTerm clk]
    set clock_boxes {}
    if {$clock_term ne "NULL"} {
        foreach pin [$clock_term getBPins] {
            lappend clock_boxes {*}[$pin getBoxes]
        }
    }
    if {[llength $clock_boxes] != 1} {
        fail "clock pin clk has [llength $clock_boxes] shapes, not 1"
    } else {
        set box [lindex $clock_boxes 0]
        set layer [$box getTechLayer]
        set layer_name [$layer getName]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        set grid [$block findTrackGrid $layer]
        if {$layer_name ni $product_clock_layers(bank)} {
            fail "clock pin clk is on $layer_name, not on a trunk layer ($product_clock_layers(bank))"
        } elseif {$grid eq "NULL" || $centre ni [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]} {
            fail [format "clock pin clk at %.3f um is off the %s tracks" [um $centre] $layer_name]
        } elseif {[info exists product_reserved($layer_name)]} {
            lassign $product_reserved($layer_name) axis offset period pitch
            set origin [expr {$axis eq "y" ? [$die yMin] : [$die xMin]}]
            if {($centre - $origin - round($offset * $dbu)) % round($period * $dbu) == 0} {
                fail [format "clock pin clk at %.3f um is on a reserved %s track" [um $centre] $layer_name]
            }
        }
        note [format "clock pin: clk on %s at %.3f um" $layer_name [um $centre]]
    }
}

# MACROS
proc centre_of {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {$level eq "journal_bank"} {
    set by_x [lsort -real -index 1 [lmap inst $macros {list $inst [um [[$inst getBBox] xMin]]}]]
    set expected {MY R0 MY R0}
    if {[llength $by_x] != 4} {
        fail "bank holds [llength $by_x] SRAMs, not 4"
    }
    set previous ""
    foreach entry $by_x orient $expected gap {0 strip 0 strip} {
        set inst [lindex $entry 0]
        if {$inst eq ""} continue
        if {[$inst getOrient] ne $orient} {
            fail "[$inst getName] is [$inst getOrient], not $orient: its pins must face the register strip"
        }
        set west [um [[$inst getBBox] xMin]]
        set reference [expr {$previous eq "" ? [um [$core xMin]] : [um [[$previous getBBox] xMax]]}]
        if {$gap eq "strip" && $west - $reference < 4.0} {
            fail [format "%s leaves a register strip of %.2f um" [$inst getName] [expr {$west - $reference}]]
        } elseif {$gap ne "strip" && $west - $reference > 1.0} {
            fail [format "%s stands %.2f um off the west edge or its neighbour" [$inst getName] [expr {$west - $reference}]]
        }
        set previous $inst
    }
} else {
    foreach inst $macros {
        set master [[$inst getMaster] getName]
        lassign [centre_of $inst] x y
        set east [expr {$x > $width / 2}]
        set north [expr {$y > $height / 2}]
        if {$master eq "journal_bank"} {
            set orient [lindex {MX R180 R0 MY} [expr {2 * $north + $east}]]
            if {[$inst getOrient] ne $orient} {
                fail "[$inst getName] in its quadrant is [$inst getOrient], not $orient"
            }
        } elseif {$master eq "fakeram_256x128" && !$north} {
            fail "header SRAM [$inst getName] is not at the north end of the column"
        } elseif {$master eq "fakeram_256x64" && $north} {
            fail "commit log [$inst getName] is not at the south end of the column"
        }
    }
}
note "macros: [join [lmap inst $macros {string cat [$inst getName] " " [$inst getOrient]}] {, }]"

# CHANNELS
# A gap between a block and the die edge or another block is a plain channel unless cells
# stand in it. Plain channels are 12 um wide at most.
if {$level eq "journal"} {
    set blocks [lmap inst $macros {expr {[[$inst getMaster] getName] eq "journal_bank" ? $inst : [continue]}}]
    foreach inst $blocks {
        set box [$inst getBBox]
        set gaps [list west [um [expr {[$box xMin] - [$die xMin]}]] east [um [expr {[$die xMax] - [$box xMax]}]] \
                       south [um [expr {[$box yMin] - [$die yMin]}]] north [um [expr {[$die yMax] - [$box yMax]}]]]
        foreach {edge gap} $gaps {
            if {$gap > 12.0 && $gap < 0.4 * $width} {
                set x0 [expr {$edge eq "east" ? [$box xMax] : ($edge eq "west" ? [$die xMin] : [$box xMin])}]
                set x1 [expr {$edge eq "west" ? [$box xMin] : ($edge eq "east" ? [$die xMax] : [$box xMax])}]
                set y0 [expr {$edge eq "north" ? [$box yMax] : ($edge eq "south" ? [$die yMin] : [$box yMin])}]
                set y1 [expr {$edge eq "south" ? [$box yMin] : ($edge eq "north" ? [$die yMax] : [$box yMax])}]
                set inside 0
                foreach cell $cells {
                    lassign [$cell getLocation] cx cy
                    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
                        incr inside
                    }
                }
                if {!$inside} {
                    fail [format "plain channel of %.1f um %s of %s" $gap $edge [$inst getName]]
                }
            }
        }
    }
}

# ROUTING LAYERS
set product_level [setting PRODUCT_LEVEL]
set top_layer [setting MAX_ROUTING_LAYER]
set wanted_top [expr {$level eq "journal_bank" ? "M6" : "M7"}]
set wanted_level [expr {$level eq "journal_bank" ? "bank" : "top"}]
if {$top_layer ne $wanted_top} {
    fail "signal routing tops out at $top_layer, not $wanted_top"
}
if {$product_level ne $wanted_level} {
    fail "product level is $product_level, not $wanted_level"
}
note "routing: signals up to $top_layer, clock trunks on $product_clock_layers($product_level)"

if {$level eq "journal_bank"} {
    set supply_layers {M1 M2 M5 M6}
    set pin_layers {M6}
} else {
    set supply_layers {M1 M2 M8 M9}
    set pin_layers {M9}
}
set stray 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            # shapes under 1 um both ways are landing pads inside via stacks
            if {[$box getDX] < $::dbu && [$box getDY] < $::dbu} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni $supply_layers} {
                incr stray
                if {$stray <= 3} {
                    fail "supply wire of [$net getName] on $layer"
                }
            }
        }
    }
}
set stray_pins 0
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $pin_layers && [incr stray_pins] <= 3} {
                fail "supply pin [$term getName] on $layer, not on $pin_layers"
            }
        }
    }
}
note "supply wires on $supply_layers, $stray elsewhere; supply pins on $pin_layers, $stray_pins elsewhere"

# RESERVED TRACKS
foreach layer_name [lsort [array names product_reserved]] {
    lassign $product_reserved($layer_name) axis offset period pitch
    set layer [$tech findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    set grid [$block findTrackGrid $layer]
    set origin [expr {$axis eq "y" ? [$die yMin] : [$die xMin]}]
    set step [expr {round($period * $dbu)}]
    set base [expr {round($offset * $dbu) + $origin}]
    if {$grid ne "NULL"} {
        set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
        foreach track $tracks {
            if {($track - $base) % $step == 0} {
                fail "$layer_name has a routing track at reserved [format %.3f [um $track]]"
                break
            }
        }
    }
    set hits 0
    foreach net [$block getNets] {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                # a via counts with the metal of its own layers
                set shapes {}
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    lassign [$box getViaXY] via_x via_y
                    foreach shape [$via getBoxes] {
                        if {[$shape getTechLayer] eq $layer} {
                            lappend shapes [list [expr {$via_x + [$shape xMin]}] [expr {$via_y + [$shape yMin]}] \
                                [expr {$via_x + [$shape xMax]}] [expr {$via_y + [$shape yMax]}]]
                        }
                    }
                } elseif {[$box getTechLayer] eq $layer} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                foreach shape $shapes {
                    lassign $shape x0 y0 x1 y1
                    set low [expr {$axis eq "y" ? $y0 : $x0}]
                    set high [expr {$axis eq "y" ? $y1 : $x1}]
                    # the first reserved track whose wire could touch this shape
                    set index [expr {int(ceil(double($low - $half - $base) / $step))}]
                    if {$base + $index * $step - $half < $high} {
                        incr hits
                        if {$hits <= 3} {
                            fail "[$net getName] has a $layer_name shape over a reserved track at [format %.3f [um [expr {$base + $index * $step}]]]"
                        }
                    }
                }
            }
        }
    }
    note "reserved $layer_name tracks: period [format %.3f $period] um, $hits shapes on them"
}

# PADDING
set padded [lsort -unique $product_padded_masters]
set site_width [expr {round(0.054 * $dbu)}]
set rows {}
foreach inst [concat $cells $taps] {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
set unpadded 0
set checked 0
dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    set count [llength $row]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $row $i] x0 x1 inst
        if {[lsearch -sorted -exact $padded [[$inst getMaster] getName]] < 0} continue
        incr checked
        set left [expr {$i > 0 ? $x0 - [lindex $row $i-1 1] : $site_width}]
        set right [expr {$i < $count - 1 ? [lindex $row $i+1 0] - $x1 : $site_width}]
        if {$left < $site_width || $right < $site_width} {
            incr unpadded
            if {$unpadded <= 3} {
                fail "[$inst getName] lacks a free site beside it"
            }
        }
    }
}
note "padding: $checked padded cells, $unpadded without a free site on each side"

# SCAN CHAINS
proc clock_port {net} {
    while 1 {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [$term getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
            if {[llength $inputs] != 1} {
                return ""
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
}

# Nets reached from a net through buffers and inverters that repair put in, nearest first.
proc buffered_nets {net} {
    set found [list $net]
    for {set i 0} {$i < [llength $found] && $i < 200} {incr i} {
        foreach iterm [[lindex $found $i] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ni $found} {
                    lappend found [$pin getNet]
                }
            }
        }
    }
    return $found
}

proc next_flop {net} {
    foreach reached [buffered_nets $net] {
        foreach iterm [$reached getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" &&
                [string match SDFH* [[$inst getMaster] getName]]} {
                return $inst
            }
        }
    }
    return ""
}

set max_flops [setting SCAN_MAX_FLOPS]
set scan_flops 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chained 0
foreach chain_set [setting SCAN_CHAINS] {
    lassign $chain_set clock first last
    for {set chain $first} {$chain <= $last} {incr chain} {
        set term [$block findBTerm "scan_in\[$chain\]"]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            fail "scan_in\[$chain\] is missing or unconnected"
            continue
        }
        set length 0
        set domains {}
        set flop [next_flop [$term getNet]]
        set last_flop ""
        while {$flop ne "" && $length <= $scan_flops} {
            incr length
            set domain [clock_port [[$flop findITerm CLK] getNet]]
            if {$domain ni $domains} {
                lappend domains $domain
            }
            set last_flop $flop
            set flop [next_flop [[$flop findITerm QN] getNet]]
        }
        incr chained $length
        if {$length == 0} {
            fail "chain $chain holds no flop"
            continue
        }
        if {$length > $max_flops} {
            fail "chain $chain holds $length flops, over $max_flops"
        }
        if {$domains ne [list $clock]} {
            fail "chain $chain spans clocks $domains, not $clock alone"
        }
        if {[regexp {sync\.stage\\?\[0\\?\]} [$last_flop getName]]} {
            fail "chain $chain ends on the first stage of a synchronizer"
        }
        set out [$block findBTerm "scan_out\[$chain\]"]
        set reaches [expr {$out ne "NULL" && [$out getNet] in [buffered_nets [[$last_flop findITerm QN] getNet]]}]
        if {!$reaches} {
            fail "chain $chain does not end on scan_out\[$chain\]"
        }
        note "scan chain $chain: $length flops on $domains"
    }
}
if {$chained != $scan_flops} {
    fail "chains hold $chained flops of $scan_flops scan flops"
}

# RESULT
set output [open $::env(FLOORPLAN_REPORT) w]
foreach line $report {
    puts $output $line
}
foreach line $failures {
    puts $output "FAIL $line"
}
puts $output [expr {[llength $failures] ? "FLOORPLAN CHECK FAIL" : "FLOORPLAN CHECK PASS"}]
close $output
if {[llength $failures]} {
    foreach line $failures {
        puts "FAIL $line"
    }
    exit 1
}
puts "floorplan check passed"
