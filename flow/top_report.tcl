# CORNERS
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT SLVT RVT} {
        foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                           OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                           SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_$group
        }
    }
}
foreach lib $::env(STAGE_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(STAGE_FAST_LIBS) {
    read_liberty -corner fast $lib
}

read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built [expr {$::env(STAGE_CLOCKS) eq "propagated"}]
read_sdc $::env(TOP_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
set parasitics $::env(STAGE_PARASITICS)
switch $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        source $::env(PLATFORM_DIR)/fastroute.tcl
        read_guides $::env(STAGE_GUIDES)
        estimate_parasitics -global_routing
    }
    extracted {
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(STAGE_SPEF)
        }
    }
    default {
        error "unknown parasitics $parasitics"
    }
}

# Port delays count from the mean clock arrival, which the wires just read move.
read_sdc $::env(TOP_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# A set_load read after the SPEF is timed wrongly until the SPEF is read once more.
if {$parasitics eq "extracted"} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(STAGE_SPEF)
    }
}

# CELLS
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} continue
    incr cells
    set area [expr {$area + $size}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Utilization counts the top's own region: the core without the banks.
set bank_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
        set bank_area [expr {$bank_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set region [expr {$core_area - $bank_area}]

set output [open $::env(STAGE_REPORT) w]
puts $output "stage [file rootname [file tail $::env(STAGE_DB)]], mode func, $parasitics parasitics, $::env(STAGE_CLOCKS) clock"
foreach corner {slow fast} {
    puts $output [format "%s: setup worst slack %.1f ps, tns %.1f ps, hold worst slack %.1f ps, tns %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $output [format "cells %d, cell area %.1f um2, utilization %.1f%% (cells, taps and SRAMs over the core less the banks)" \
    $cells $area [expr {100.0 * ($area + $macro_area - $bank_area) / $region}]]
foreach command {
    {report_clock_latency -corner slow -digits 1}
    {report_clock_latency -corner fast -digits 1}
    {report_clock_skew -corner slow -digits 1}
    {report_clock_skew -corner fast -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    {report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1}
    {report_checks -path_delay max -corner slow -sort_by_slack -fields {fanout cap slew} -digits 1}
    {report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1}
    {report_checks -path_delay min -corner fast -sort_by_slack -digits 1}
} {
    with_output_to_variable text $command
    puts $output "\n# $command\n$text"
}
close $output
