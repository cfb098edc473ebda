source [file dirname [info script]]/open_stage.tcl

set block [ord::get_db_block]
set failures {}
set report {}

# CONSTRAINTS
with_output_to_variable sdc_text {read_sdc $::env(STAGE_SDC)}
foreach line [split $sdc_text \n] {
    if {[regexp {not found} $line]} {
        lappend failures "constraint matches nothing: $line"
    }
}

with_output_to_variable setup_text {check_setup -verbose}
set setup_text [string trim $setup_text]
if {$setup_text ne ""} {
    set lines [split $setup_text \n]
    lappend failures "check_setup: [llength $lines] lines, first: [lindex $lines 0] [lindex $lines 1]"
}

# MACROS
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}
lappend report "macros: [llength $macros]"

if {[catch {with_output_to_variable placement_text {check_placement -verbose}} message]} {
    lappend failures "check_placement: $message"
} elseif {[string trim $placement_text] ne ""} {
    lappend failures "check_placement: [lindex [split [string trim $placement_text] \n] 0]"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            incr unconnected
            if {$unconnected <= 5} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$unconnected > 5} {
    lappend failures "... $unconnected supply pins unconnected in all"
}
foreach net {VDD VSS} {
    if {[catch {with_output_to_variable grid_text [list check_power_grid -net $net]} message]} {
        lappend failures "power grid $net: $message"
    } elseif {![regexp {All shapes on net \S+ are connected} $grid_text]} {
        lappend failures "power grid $net: [string trim $grid_text]"
    }
}
lappend report "supply pins checked, grid VDD and VSS checked"

set output [open $::env(STAGE_REPORT) w]
foreach line [concat $report $failures] {
    puts $output $line
}
puts $output [expr {[llength $failures] ? "PLACE CHECK FAIL" : "PLACE CHECK PASS"}]
close $output

foreach line $failures {
    puts "FAIL $line"
}
if {[llength $failures]} {
    exit 1
}
puts "place check passed: [llength $macros] macros, constraints complete, supplies connected"
