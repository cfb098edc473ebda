source [file join [file dirname [info script]] flat_design.tcl]
set limit 600.0                       ;# ps

# ONE CORNER
if {[info exists ::env(FLAT_CORNER)]} {
    set corner $::env(FLAT_CORNER)
    load_flat $corner
    set_propagated_clock [all_clocks]

    # Clock gates pass the clock on, so their pins are not sinks.
    set sinks {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
    foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram_*"] {
        set pin [get_pins -of_objects $cell -filter "name == clk"]
        dict set sinks [get_full_name $pin] $pin
    }
    set late {}
    set early {}
    set unclocked 0
    dict for {name pin} $sinks {
        set max [get_property $pin arrival_max_rise]
        set min [get_property $pin arrival_min_rise]
        if {![string is double -strict $max] || ![string is double -strict $min] || abs($max) > 1e6} {
            incr unclocked
            continue
        }
        lappend late [list $max $name]
        lappend early [list $min $name]
    }
    set late [lsort -real -index 0 -decreasing $late]
    set early [lsort -real -index 0 $early]
    puts [format "RESULT %s %d %d %.1f %s %.1f %s" $corner [dict size $sinks] $unclocked \
        {*}[lindex $late 0] {*}[lindex $early 0]]
    puts "RESULT parasitics $flat_parasitics, $flat_unannotated drivers unannotated"
    exit 0
}

# BOTH CORNERS
export_views
set missing [clock_tree_state]
if {[llength $missing]} {
    puts "clock insertion: no clock tree in [join $missing {, }]"
    puts FAIL
    exit 1
}

set failed 0
set rows {}
foreach corner {SS FF} {
    foreach result [run_child [file normalize [info script]] $corner func] {
        if {[lindex $result 0] eq "parasitics"} {
            set parasitics [lrange $result 1 end]
            continue
        }
        lassign $result corner sinks unclocked max max_pin min min_pin
        set skew [expr {$max - $min}]
        if {$unclocked || $max > $limit} {
            set failed 1
        }
        lappend rows [format "  %s  %d sinks, %d without clk: max %.1f ps, min %.1f ps, skew %.1f ps" \
            $corner $sinks $unclocked $max $min $skew]
        lappend rows "      latest $max_pin, earliest $min_pin"
    }
}
puts "clock insertion from clk, flat (limit $limit ps)"
puts "parasitics: [join $parasitics]"
puts [join $rows \n]
if {$failed} {
    puts FAIL
    exit 1
}
puts PASS
exit 0
