source [file dirname [info script]]/open_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
proc annotate {parasitics} {
    switch $parasitics {
        placement {
            estimate_parasitics -placement
        }
        global_route {
            read_guides $::env(STAGE_GUIDES)
            estimate_parasitics -global_routing
        }
        extracted {
            foreach corner $::env(STAGE_CORNERS) {
                read_spef -corner $corner $::env(STAGE_SPEF)
            }
        }
        default {
            error "unknown parasitics $parasitics"
        }
    }
}
set parasitics $::env(STAGE_PARASITICS)
annotate $parasitics

# The reference register of the port budgets is picked again on these wires, and the wires are
# read once more behind the loads of the constraints.
read_sdc $::env(STAGE_SDC)
annotate $parasitics

# CELLS
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        set fixed_area [expr {$fixed_area + $size}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} continue
    incr cells
    set area [expr {$area + $size}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set output [open $::env(STAGE_REPORT) w]
puts $output "stage [file rootname [file tail $::env(STAGE_DB)]], mode func, $parasitics parasitics, propagated clock"
foreach corner {slow fast} {
    puts $output [format "%s: setup worst slack %.1f ps, tns %.1f ps, hold worst slack %.1f ps, tns %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $output [format "cells %d, cell area %.1f um2, utilization %.1f%% (cells, taps and SRAMs over the core)" $cells $area \
    [expr {100.0 * ($area + $fixed_area) / $core_area}]]
foreach command {
    {report_clock_latency -corner slow -digits 1}
    {report_clock_latency -corner fast -digits 1}
    {report_clock_skew -corner slow -digits 1}
    {report_clock_skew -corner fast -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    {report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1}
    {report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1}
    {report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1}
    {report_checks -path_delay min -corner fast -digits 1}
} {
    with_output_to_variable text $command
    puts $output "\n# $command\n$text"
}
close $output

puts [format "timing: setup %.1f ps, tns %.1f ps (slow), hold %.1f ps (fast)" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]
