# The top's side of every bank pin, on the routed top at the slow corner in func mode, in the grade
# that GRADE names. The bank's port budgets give the top a share of the period on each pin path,
# counted from the mean clock arrival at the registers, as sign-off counts port budgets. For an
# input of a bank, the top's side is the latest arrival at the pin after that mean; for an output,
# it is the period less the latest time at which the pin may switch and still meet its capture.
# Both are printed per pin group against the top's share: BANK_CONTROL_SHARE on the groups in
# BANK_CONTROL_PINS, BANK_TOP_SHARE on the rest.
# With PIN_SIDE=bank it reads the routed bank instead and gives the bank's side of its own ports:
# for an output, its share less the port's slack against its output delay (setup uncertainty
# included); for an input, the period less the latest time at which the port may switch. Those
# are held against the rest of the period.
source [file dirname [info script]]/../flow/open_corners.tcl
source /opt/signoff/sdc.tcl

set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

set period [get_property [get_clocks clk] period]
set mean [mean_clock_arrival clk]
# the top's share of each pin group; the bank has the rest
set share $::env(BANK_TOP_SHARE)
set control_share $::env(BANK_CONTROL_SHARE)
set control_groups $::env(BANK_CONTROL_PINS)
proc share_of {group} {
    global share control_share control_groups bank_side
    set top [expr {$group in $control_groups ? $control_share : $share}]
    return [expr {$bank_side ? 1.0 - $top : $top}]
}

proc group_of {pin} {
    set name [lindex [split [get_full_name $pin] /] end]
    regsub {\[.*$} $name {} name
    return $name
}

set worst [dict create]
proc note {kind group value where} {
    global worst
    set key "$kind $group"
    if {![dict exists $worst $key] || [lindex [dict get $worst $key] 0] < $value} {
        dict set worst $key [list $value $where]
    }
}

set bank_side [expr {[info exists ::env(PIN_SIDE)] && $::env(PIN_SIDE) eq "bank"}]
if {$bank_side} {
    set pins [get_ports *]
} else {
    set pins {}
    foreach bank [get_cells -filter "ref_name == journal_bank" *] {
        set pins [concat $pins [get_pins [get_full_name $bank]/*]]
    }
}
foreach pin $pins {
        set pin_name [lindex [split [get_full_name $pin] /] end]
        if {[string match scan_* $pin_name] || $pin_name in {clk rst_n scan_en}} continue
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        # A bank input ends a path at the top and starts one at the bank, so the bank's side of a
        # port is timed as the top's side of a pin of the other direction.
        set kind $direction
        if {$bank_side} {
            set direction [dict get {input output output input} $direction]
        }
        if {$direction eq "input"} {
            set ends [find_timing_paths -path_delay max -to $pin -group_path_count 1]
            if {![llength $ends]} continue
            set end [lindex $ends 0]
            if {$bank_side} {
                # a bank output against its output delay: the bank's share less the slack, which
                # holds the setup uncertainty that the bank's check charges to it
                set used [expr {[share_of [group_of $pin]] * $period - [get_property $end slack]}]
            } else {
                set used [expr {[get_property [lindex [get_property $end points] end] arrival] - $mean}]
            }
            note $kind [group_of $pin] $used [get_full_name $pin]
        } elseif {$direction eq "output"} {
            set ends [find_timing_paths -path_delay max -from $pin -group_path_count 1 -sort_by_slack]
            if {![llength $ends]} continue
            set end [lindex $ends 0]
            set points [get_property $end points]
            set at_pin [get_property [lindex $points 0] arrival]
            # the latest the pin may switch: its arrival plus the path's slack
            set latest [expr {$at_pin + [get_property $end slack]}]
            note $kind [group_of $pin] [expr {$period + $mean - $latest}] [get_full_name $pin]
        }
}

puts [format "bank pins, %s's side at SS in grade %s: period %.0f ps, mean arrival %.1f ps" \
    [expr {$bank_side ? "the bank" : "the top"}] $::env(GRADE) $period $mean]
set over 0
foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] value where
    set group_share [share_of [lindex $key 1]]
    puts [format "  %-16s %7.1f ps (%4.1f%% of the period, share %2.0f%%)  %s" $key $value \
        [expr {100.0 * $value / $period}] [expr {100.0 * $group_share}] $where]
    if {$value > $group_share * $period} {
        set over 1
    }
}
puts [expr {$over ? "the side exceeds its share" : "the side is within its share on every pin"}]
