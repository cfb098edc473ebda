proc fail {text} {
    puts "FAIL: $text"
    exit 1
}

foreach name {STAGE_DB PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {![file exists $::env(STAGE_DB)]} {
    fail "no database $::env(STAGE_DB)"
}
if {[catch {source $::env(PLATFORM_DIR)/product/rules.tcl} message]} {
    fail "product rules: $message"
}
read_db $::env(STAGE_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set level [expr {[$block getName] eq "journal" ? "top" : "bank"}]
puts "rules report: [$block getName] ($level), $::env(STAGE_DB)"

proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# wire segments as {layer xMin yMin xMax yMax}
proc wire_segments {wire} {
    set segments {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        lappend segments [list [[$shape getTechLayer] getName] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $segments
}

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}

# CLOCK TRUNK
# The clock network is followed from each input port that reaches a CLOCK pin, through
# buffers, inverters and clock gates. A net of it is trunk when it is the root net of the
# port, drives at least one buffer or inverter (so its driver stands above the leaf level),
# or reaches a hardened block's clock pin, whose own trunk continues inside the block.
# Nets that feed only flops, SRAMs and clock gates are leaf nets and may use any layer.
proc signal_pins {master direction} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $direction} {
            lappend pins $mterm
        }
    }
    return $pins
}

proc is_repeater {master} {
    expr {![$master isBlock] && [llength [signal_pins $master INPUT]] == 1 &&
          [llength [signal_pins $master OUTPUT]] == 1 &&
          [[lindex [signal_pins $master INPUT] 0] getSigType] ne "CLOCK"}
}

proc is_clock_gate {master} {
    expr {[string match ICG* [$master getName]]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set clock_nets {}
set trunk_nets {}
set sinks 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} continue
    set root [$port getNet]
    set queue [list $root]
    set visited [dict create $root 1]
    set network {}
    set port_trunk {}
    set reached 0
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend network $net
        set trunk [expr {$net eq $root}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set next NULL
            if {[is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set next [output_net $inst]
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                incr reached
                # An SRAM's clock pin is a sink, while a partition's trunk goes on inside it.
                if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
                    set trunk 1
                }
            } elseif {[is_repeater $master]} {
                set trunk 1
                set next [output_net $inst]
            }
            if {$next ne "NULL" && ![dict exists $visited $next]} {
                dict set visited $next 1
                lappend queue $next
            }
        }
        if {$trunk} {
            lappend port_trunk $net
        }
    }
    if {$reached} {
        lappend clock_nets {*}$network
        lappend trunk_nets {*}$port_trunk
        incr sinks $reached
        puts "clock [$port getName]: [llength $network] nets, $reached clock pins"
    }
}
if {![llength $clock_nets]} {
    fail "no input port reaches a clock pin"
}

set clock_layers $product_clock_layers($level)
set lowest_layer [$tech findLayer [lindex $clock_layers 0]]
set lowest [$lowest_layer getRoutingLevel]

# PIN ACCESS
# Buffer pins sit on M1, so every trunk net leaves short pieces on the lower layers where its
# via stack lands on a pin and steps onto a trunk track. Such a piece is not counted when it is
# no longer than the longest buffer pin finger plus one trunk pitch and lies wholly within that
# distance of a pin of its own net. Longer runs, and pieces away from the pins, still count.
set pin_extent 0
foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![is_repeater $master]} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set along [expr {[[$box getTechLayer] getDirection] eq "VERTICAL" ? [$box getDY] : [$box getDX]}]
                set pin_extent [expr {max($pin_extent, $along)}]
            }
        }
    }
}
set access [expr {$pin_extent + [$lowest_layer getPitch]}]

proc pin_windows {net reach} {
    set windows {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    return $windows
}

proc inside_any {windows x0 y0 x1 y1} {
    foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$x0 >= $wx0 && $y0 >= $wy0 && $x1 <= $wx1 && $y1 <= $wy1} {
            return 1
        }
    }
    return 0
}

set low_wires 0
set low_length 0
set low_nets 0
set access_wires 0
set access_length 0
set low_examples {}
foreach net $trunk_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set windows [pin_windows $net $access]
    set count 0
    foreach segment [wire_segments $wire] {
        lassign $segment layer x0 y0 x1 y1
        if {[[$tech findLayer $layer] getRoutingLevel] >= $lowest} continue
        set length [expr {max($x1 - $x0, $y1 - $y0)}]
        if {$length <= $access && [inside_any $windows $x0 $y0 $x1 $y1]} {
            incr access_wires
            incr access_length $length
            continue
        }
        incr count
        incr low_length $length
        if {[llength $low_examples] < 5} {
            lappend low_examples "[$net getName] $layer [microns $length] um at [microns $x0] [microns $y0]"
        }
    }
    if {$count} {
        incr low_nets
        incr low_wires $count
    }
}

# PADDING
# Fillers and decaps take any free site later, so they do not count as neighbours.
set padded [dict create]
foreach name $product_padded_masters {
    dict set padded $name 1
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padding_min_pins 5
proc is_free_filler {master} {
    expr {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]] ||
          [string match DECAP* [$master getName]]}
}

set by_row [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_free_filler $master]} continue
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
    }
    set pins [expr {[llength [signal_pins $master INPUT]] + [llength [signal_pins $master OUTPUT]]}]
    if {$pins >= $padding_min_pins} {
        dict set padded [$master getName] 1
    }
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

set padded_cells 0
set unpadded 0
set examples {}
set need [expr {$product_padding_sites * $site_width}]
dict for {y cells} $by_row {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $cells $index] x0 x1 inst
        if {![dict exists $padded [[$inst getMaster] getName]]} continue
        incr padded_cells
        set short {}
        if {$index > 0 && $x0 - [lindex $cells [expr {$index - 1}] 1] < $need} {
            lappend short left
        }
        if {$index < $count - 1 && [lindex $cells [expr {$index + 1}] 0] - $x1 < $need} {
            lappend short right
        }
        if {[llength $short]} {
            incr unpadded
            if {[llength $examples] < 5} {
                lappend examples "[$inst getName] ([join $short {, }]) at [microns $x0] [microns $y]"
            }
        }
    }
}

# RESERVED TRACKS
# The reserved lines are the kit's tracks that the product grid leaves out, found from the
# database's own track patterns. A shape covers a line when the line runs inside it.
proc reserved_lines {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$grid eq "NULL"} {
        fail "no track grid on $layer_name"
    }
    set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? "Y" : "X"}]
    set patterns {}
    for {set index 0} {$index < [$grid getNumGridPatterns$axis]} {incr index} {
        lappend patterns [$grid getGridPattern$axis $index]
    }
    set axis [string tolower $axis]
    set step [lindex $patterns 0 2]
    set residues [lsort -integer -unique [lmap pattern $patterns {expr {[lindex $pattern 0] % $step}}]]
    set pitch [$layer getPitch]
    if {[llength $residues] * $pitch == $step} {
        fail "$layer_name track grid leaves no track out"
    }
    set first [lindex $residues 0]
    for {set residue $first} {$residue < $first + $step} {incr residue $pitch} {
        if {[expr {$residue % $step}] ni $residues} {
            return [list $axis [expr {$residue % $step}] $step]
        }
    }
    fail "$layer_name track grid is not a product grid"
}

proc covers_line {low high residue step} {
    set line [expr {$low - (($low - $residue) % $step) + $step}]
    expr {$line < $high}
}

set reserved_signal 0
set reserved_checked 0
set reserved_supply 0
set reserved_text {}
foreach layer_name [array names product_reserved] {
    lassign [reserved_lines $layer_name] axis residue step
    lassign $product_reserved($layer_name) rule_axis rule_offset rule_period
    if {$axis ne $rule_axis || $step != round($rule_period * $dbu) ||
        $residue != round($rule_offset * $dbu) % $step} {
        fail "$layer_name grid in the database does not match the product rules"
    }
    set reserved($layer_name) [list $axis $residue $step]
    lappend reserved_text "$layer_name $axis=[microns $residue]+k*[microns $step]"
}

proc on_reserved {layer x0 y0 x1 y1} {
    if {![info exists ::reserved($layer)]} {
        return 0
    }
    lassign $::reserved($layer) axis residue step
    if {$axis eq "y"} {
        return [covers_line $y0 $y1 $residue $step]
    }
    covers_line $x0 $x1 $residue $step
}

foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach segment [wire_segments $wire] {
            if {[info exists reserved([lindex $segment 0])]} {
                incr reserved_checked
            }
            incr reserved_signal [on_reserved {*}$segment]
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            incr reserved_supply [on_reserved [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set reserved_total [expr {$reserved_signal + $reserved_supply}]

# REPORT
# A placed database has no wires, so only the padding is judged there, and only when asked for.
set placed_only [expr {[info exists ::env(RULES_PLACED)] && $::env(RULES_PLACED)}]
if {!$routed} {
    puts "no wires read: no net of the database is routed"
    if {!$placed_only} {
        puts "(a) and (c) cannot be judged without wires"
        puts FAIL
        exit 1
    }
    puts "(a) and (c) not judged: placed database"
}
puts "(a) clock trunk wires below [lindex $clock_layers 0]: $low_wires\
    ([microns $low_length] um on $low_nets of [llength $trunk_nets] trunk nets, $sinks clock pins)"
foreach example $low_examples {
    puts "    $example"
}
puts "    pin access not counted: $access_wires pieces, [microns $access_length] um\
    (up to [microns $access] um within [microns $access] um of a net pin:\
    [microns $pin_extent] um buffer pin finger + [microns [$lowest_layer getPitch]] um [$lowest_layer getName] pitch)"
puts "(b) cells missing their padding: $unpadded of $padded_cells padded cells\
    ($product_padding_sites site each side)"
foreach example $examples {
    puts "    $example"
}
puts "(c) wires on reserved tracks: $reserved_total ($reserved_signal of $reserved_checked routed pieces on\
    [join [lsort [array names reserved]] /] over $routed routed nets, $reserved_supply supply;\
    [join $reserved_text {, }])"
if {$low_wires || $unpadded || $reserved_total} {
    puts FAIL
    exit 1
}
puts PASS
exit 0
