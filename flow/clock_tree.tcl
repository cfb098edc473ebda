# TREE BUFFERS CLEAR OF THE M5 STRAPS
# A buffer pin on a trunk net needs a free M5 track within reach, or the router runs its via
# stack along M4 past the strap pair (up to 0.34 um, beyond the pin access that the rules
# report allows). Such buffers are moved sideways by whole sites until each of their trunk
# pins keeps one M5 pitch from the tracks that the straps block, held in place while the
# rest is legalized, and released again.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set m5_pitch [$m5 getPitch]
set m5_half [expr {[$m5 getWidth] / 2}]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# The hook runs inside a procedure of the flow, so the state shared with the procedures is global.
set ::strap_zones {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m5} continue
            set spacing [$m5 getSpacing [expr {min([$box getDX], [$box getDY])}]]
            set reach [expr {$spacing + $m5_half + $m5_pitch}]
            lappend ::strap_zones [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
        }
    }
}
if {![llength $::strap_zones]} {
    error "no M5 supply straps found"
}

proc is_repeater {master} {
    if {[$master isBlock]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc under_strap {x0 x1} {
    foreach zone $::strap_zones {
        if {$x1 > [lindex $zone 0] && $x0 < [lindex $zone 1]} {
            return 1
        }
    }
    return 0
}

# {instance {pin_offset_low pin_offset_high ...}} of every cell pin on a trunk net
proc trunk_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set trunk 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_repeater [[$iterm getInst] getMaster]]} {
                set trunk 1
                break
            }
        }
        if {!$trunk} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set x [lindex [$inst getLocation] 0]
            set box [$iterm getBBox]
            dict lappend pins $inst [expr {[$box xMin] - $x}] [expr {[$box xMax] - $x}]
        }
    }
    return $pins
}

# A held buffer must stay inside a row and off the taps and the other held buffers.
proc row_spans {} {
    set spans [dict create]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $spans
}

proc fixed_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $cells
}

proc fits_row {y x0 x1} {
    set inside 0
    foreach span [dict get $::row_spans $y] {
        if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
            set inside 1
        }
    }
    if {$inside && [dict exists $::fixed_cells $y]} {
        foreach cell [dict get $::fixed_cells $y] {
            if {$x1 > [lindex $cell 0] && $x0 < [lindex $cell 1]} {
                return 0
            }
        }
    }
    return $inside
}

proc clear_trunk_pins {} {
    set ::row_spans [row_spans]
    set ::fixed_cells [fixed_cells]
    set moved {}
    dict for {inst offsets} [trunk_pins] {
        if {[$inst isFixed]} continue
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set shift ""
        for {set step 0} {$step <= 40 && $shift eq ""} {incr step} {
            foreach sign {1 -1} {
                set candidate [expr {$x + $sign * $step * $::site_width}]
                set clear [fits_row $y $candidate [expr {$candidate + $width}]]
                foreach {low high} $offsets {
                    if {[under_strap [expr {$candidate + $low}] [expr {$candidate + $high}]]} {
                        set clear 0
                    }
                }
                if {$clear} {
                    set shift [expr {$candidate - $x}]
                    break
                }
            }
        }
        if {$shift eq ""} {
            error "no place clear of the M5 straps for [$inst getName]"
        }
        if {$shift != 0} {
            $inst setLocation [expr {$x + $shift}] $y
            $inst setPlacementStatus FIRM
            dict lappend ::fixed_cells $y [list [expr {$x + $shift}] [expr {$x + $shift + $width}]]
            lappend moved $inst
        }
    }
    if {[llength $moved]} {
        detailed_placement
        foreach inst $moved {
            $inst setPlacementStatus PLACED
        }
    }
    puts "cells on trunk nets moved clear of the M5 straps: [llength $moved]"
}

source $::env(PROJECT_DIR)/flow/macro_clock_gates.tcl
clear_trunk_pins

# PORT BUFFERS
# A scan chain that ends on a flop with functional loads leaves its scan output on a shared
# net. Such an output gets a buffer of its own next to its pin, as every switching port must.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set offset [ord::microns_to_dbu 2.0]
set index 0
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "OUTPUT" || [$term getSigType] ne "SIGNAL"} continue
    set net [$term getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} continue
    set buffer [odb::dbInst_create $block $port_buffer port_buffer_$index]
    set port_net [odb::dbNet_create $block port_net_$index]
    $term disconnect
    $term connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set pin [$term getBBox]
    $buffer setLocation [expr {[$pin xMin] - [$port_buffer getWidth] - $offset}] [$pin yMin]
    $buffer setPlacementStatus PLACED
    incr index
    puts "port buffer on [$term getName]"
}
global_connect

# CONSTRAINTS BEHIND THE TREE
# The port delays count from the mean arrival at the registers, which exists only once the tree
# is built, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
estimate_parasitics -placement

# SCAN ENABLE TREE
# Case analysis holds scan_en in every mode, so the timer sees no slew on its tree, while
# sign-off holds those pins to the slew limit. The tree is repaired with the case lifted.
unset_case_analysis [get_ports scan_en]
repair_design

# SHIFT HOLD
# The chains run from QN straight into the next SI, which only the shift mode times.
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(BANK_SDC)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# FUNCTIONAL SETUP AND HOLD
set ::env(SIGNOFF_MODE) func
read_sdc $::env(BANK_SDC)
repair_timing_helper
detailed_placement
clear_trunk_pins
check_placement -verbose
estimate_parasitics -placement

# SUMMARY
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
