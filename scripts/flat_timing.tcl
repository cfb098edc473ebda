source [file join [file dirname [info script]] flat_design.tcl]

# ONE CORNER AND MODE
if {[info exists ::env(FLAT_CORNER)]} {
    set corner $::env(FLAT_CORNER)
    load_flat $corner
    if {$::env(FLAT_PROPAGATED)} {
        set_propagated_clock [all_clocks]
    }
    set report $flat_check_dir/flat_timing_$::env(SIGNOFF_MODE)_$corner.rpt
    set channel [open $report w]
    foreach command {
        {report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}}
        {report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout}}
        {report_checks -path_delay max -group_path_count 10 -format end}
        {report_checks -path_delay min -group_path_count 10 -format end}
    } {
        with_output_to_variable text $command
        puts $channel $text
    }
    close $channel
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set setup_path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set hold_path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
    puts [format "RESULT %s %s %.1f %.1f %.1f %.1f %s %s" $::env(SIGNOFF_MODE) $corner \
        $setup [total_negative_slack -max] $hold [total_negative_slack -min] \
        [get_full_name [get_property $setup_path endpoint]] [get_full_name [get_property $hold_path endpoint]]]
    puts "RESULT parasitics $flat_parasitics, $flat_unannotated drivers unannotated"
    exit 0
}

# ALL CORNERS AND MODES
export_views
set missing [clock_tree_state]
set ::env(FLAT_PROPAGATED) [expr {![llength $missing]}]
set clocks [expr {[llength $missing] ? "ideal clocks, no clock tree in [join $missing {, }]" : "propagated clocks"}]

set failed 0
set rows {}
foreach mode {func shift} {
    foreach corner {SS FF} {
        foreach result [run_child [file normalize [info script]] $corner $mode] {
            if {[lindex $result 0] eq "parasitics"} {
                set parasitics [lrange $result 1 end]
                continue
            }
            lassign $result mode corner setup setup_total hold hold_total setup_end hold_end
            if {$setup < 0 || $hold < 0} {
                set failed 1
            }
            lappend rows [format "  %-5s %-2s  setup WNS %8.1f TNS %10.1f  hold WNS %7.1f TNS %9.1f" \
                $mode $corner [expr {min(0.0, $setup)}] $setup_total [expr {min(0.0, $hold)}] $hold_total]
            lappend rows [format "            worst setup %8.1f ps at %s" $setup $setup_end]
            lappend rows [format "            worst hold  %8.1f ps at %s" $hold $hold_end]
        }
    }
}
puts "flat timing: journal with journal_bank under [join $flat_banks {, }], grade $::env(GRADE)"
puts "parasitics: [join $parasitics]; $clocks"
puts [join $rows \n]
puts "paths: $flat_check_dir/flat_timing_MODE_CORNER.rpt (ps)"
if {$failed} {
    puts FAIL
    exit 1
}
puts PASS
exit 0
