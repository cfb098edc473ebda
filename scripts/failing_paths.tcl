# Failing setup paths of a stage database, grouped by unit.
# Reads the stage as flow/report_timing.tcl does (func mode, slow corner, placement parasitics,
# or the SPEF in STAGE_SPEF), takes the worst path to every endpoint with negative slack and
# groups the endpoints by unit: the first two levels of the endpoint's instance name, or the port.
# For each unit it prints the count, worst and total slack, and of its worst path the startpoint,
# the cell arcs and the split of the arrival into cell and wire delay (with ideal clocks, as at
# placement, a register's clock-to-output counts from the edge).
source [file dirname [info script]]/../flow/open_stage.tcl

set ::clock_tree_built [expr {[info exists ::env(STAGE_CLOCKS)] && $::env(STAGE_CLOCKS) eq "propagated"}]
read_sdc $::env(STAGE_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
    read_spef $::env(STAGE_SPEF)
} else {
    estimate_parasitics -placement
}

proc unit_of {pin_name} {
    # a port, or the first two levels of the instance that holds the pin
    if {[string first / $pin_name] < 0} {
        return "port $pin_name"
    }
    set inst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set parts [split $inst .]
    set unit {}
    foreach part $parts {
        if {![string match u_* $part]} break
        lappend unit $part
        if {[llength $unit] == 2} break
    }
    if {$unit eq {}} {
        return "(top level)"
    }
    return [join $unit .]
}

# A cell's output and a top-level input port drive a net; a cell's input and an output port load it.
proc pin_drives {pin} {
    set direction [get_property $pin direction]
    if {[string first / [get_full_name $pin]] < 0} {
        return [expr {$direction eq "input"}]
    }
    return [expr {$direction eq "output"}]
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set units [dict create]
foreach end $ends {
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    set unit [unit_of $endpoint]
    if {[dict exists $units $unit]} {
        dict with units $unit {
            incr count
            set total [expr {$total + $slack}]
        }
        continue
    }
    # the worst path of the unit: logic depth and cell against wire delay
    set points [get_property $end points]
    set cells 0
    set cell_delay 0.0
    set wire_delay 0.0
    set previous {}
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous eq {} && [string first / [get_full_name $pin]] >= 0} {
            # the path starts at a register's output: its clock-to-output delay from the edge
            set cell_delay $arrival
            incr cells
        } elseif {$previous ne {}} {
            lassign $previous previous_pin previous_arrival
            set step [expr {$arrival - $previous_arrival}]
            if {[pin_drives $previous_pin] && ![pin_drives $pin]} {
                set wire_delay [expr {$wire_delay + $step}]
            } else {
                set cell_delay [expr {$cell_delay + $step}]
                incr cells
            }
        }
        set previous [list $pin $arrival]
    }
    set start [get_full_name [get_property $end startpoint]]
    dict set units $unit [dict create count 1 worst $slack total $slack start $start end $endpoint \
        depth $cells cell $cell_delay wire $wire_delay]
}

set output [open $::env(FAILING_REPORT) w]
puts $output "failing setup endpoints of [file rootname [file tail $::env(STAGE_DB)]], mode $::env(SIGNOFF_MODE),\
 grade $::env(GRADE), slow corner: [llength $ends], worst [format %.1f [worst_slack -max]] ps,\
 total [format %.1f [total_negative_slack -max]] ps"
puts $output [format "%-34s %6s %9s %11s  %s" unit endpoints "worst ps" "total ps" \
    "worst path: start, end, cells, cell/wire delay ps"]
foreach unit [lsort [dict keys $units]] {
    dict with units $unit {
        puts $output [format "%-34s %6d %9.1f %11.1f  %s -> %s, %d, %.0f/%.0f" $unit $count $worst $total \
            $start $end $depth $cell $wire]
    }
}
close $output
puts "failing paths: [llength $ends] endpoints in [dict size $units] units"
