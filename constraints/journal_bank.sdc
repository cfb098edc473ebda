source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set timing_view [expr {[info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW)}]

# SPEED GRADE
# One layout serves both grades, and every reader of these constraints names its grade in GRADE:
# 850mhz, the specification's, or 1ghz.
if {![info exists ::env(GRADE)]} {
    error "constraints/journal_bank.sdc: GRADE is unset; name the speed grade, 850mhz or 1ghz"
}
set grade $::env(GRADE)
set grade_table {
    850mhz 1176
    1ghz   1000
}
if {![dict exists $grade_table $grade]} {
    error "constraints/journal_bank.sdc: unknown speed grade GRADE=$grade; use 850mhz or 1ghz"
}
set core_period [dict get $grade_table $grade]

# CLOCK
if {$mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period $core_period
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# scan_en is held in each mode, so the scan multiplexers and the clock gates' test enable have one value.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so their own delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# DRIVERS AND LOADS
set_load 4 [all_outputs]
if {!$timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT BUDGETS
# Every bank pin runs flop to flop across the boundary. The top keeps 65% of the period for its
# flop, the column wiring and the return muxes, the bank 35% for its own side of the pin. The
# bank's control outputs, each a flop beside its pin, fan out across the top to the drain, serve
# and commit logic: there the top keeps 78% and the bank 22% (the specification, Bank port budgets).
set outside [expr {round(0.65 * $clk_period)}]
set control_outside [expr {round(0.78 * $clk_period)}]
set core [at_mean_arrival clk]

set bank_inputs [get_ports {rst_n wr_valid wr_slot[*] wr_beat[*] wr_data[*] rd_valid rd_stream rd_slot[*] rd_credit}]
set_input_delay {*}$core -max $outside $bank_inputs
set_input_delay {*}$core -min 0 $bank_inputs

set bank_outputs [get_ports {cr_crc[*] rt_data[*] rt_crc[*]}]
set_output_delay {*}$core -max $outside $bank_outputs
set_output_delay {*}$core -min 0 $bank_outputs

set control_outputs [get_ports {cr_valid cr_slot[*] rd_ready[*] rt_valid rt_stream rt_last}]
set_output_delay {*}$core -max $control_outside $control_outputs
set_output_delay {*}$core -min 0 $control_outputs

# scan
set scan_budget [expr {round(0.4 * $clk_period)}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
