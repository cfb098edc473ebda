source [file dirname [info script]]/open_stage.tcl

read_sdc $::env(STAGE_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set cells 0
set area 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set output [open $::env(STAGE_REPORT) w]
puts $output "stage [file rootname [file tail $::env(STAGE_DB)]], mode func, slow corner, 5% derates, 35/8 ps uncertainty, placement parasitics"
puts $output [format "setup worst slack %.1f ps, wns %.1f ps, tns %.1f ps" [worst_slack -max] \
    [expr {min(0.0, [worst_slack -max])}] [total_negative_slack -max]]
puts $output [format "hold worst slack %.1f ps" [worst_slack -min]]
puts $output [format "cells %d, cell area %.1f um2, SLVT %.1f%%" $cells [expr {double($area) / $dbu / $dbu}] \
    [expr {100.0 * $slvt / $cells}]]
foreach command {
    report_design_area
    {report_checks -path_delay max -group_path_count 5 -format end}
    {report_checks -path_delay max -fields {fanout cap slew}}
    {report_checks -path_delay min -group_path_count 5 -format end}
} {
    with_output_to_variable text $command
    puts $output $text
}
close $output

puts [format "timing: setup worst slack %.1f ps, tns %.1f ps, hold %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
