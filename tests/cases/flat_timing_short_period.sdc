# The top's constraints with clk cut to 500 ps, for scripts/flat_timing.tcl.
#   FLAT_SDC=tests/cases/flat_timing_short_period.sdc TOP_DB=build/journal/3_place.odb \
#       BANK_DB=build/journal_bank/3_place.odb PLATFORM_DIR=build/platform/asap7_product \
#       CHECK_DIR=build/checks/flat_short $PNR -exit scripts/flat_timing.tcl
# Setup must show a negative WNS in func at SS and the script must print FAIL.
# PNR is the router's shell of tools/tools.mk, which wrote the databases.
source constraints/journal.sdc
if {$mode eq "func"} {
    create_clock -name clk -period 500 [get_ports clk]
    set_clock_uncertainty -setup 35 [get_clocks clk]
    set_clock_uncertainty -hold 8 [get_clocks clk]
}
