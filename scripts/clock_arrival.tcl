# Mean clock arrival at the registers of the routed top, one corner a session, as the port budgets
# count it. A report for the integration notes, not a check.
source [file dirname [info script]]/../flow/open_corners.tcl
source /opt/signoff/sdc.tcl

set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

foreach clock {clk clk_reg} {
    puts [format "mean arrival %s %s %.1f ps" $::env(STAGE_CORNERS) $clock [mean_clock_arrival $clock]]
}
