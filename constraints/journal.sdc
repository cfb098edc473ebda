source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set timing_view [expr {[info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW)}]

# SPEED GRADE
# One layout serves both grades, and every reader of these constraints names its grade in GRADE:
# 850mhz, the specification's, or 1ghz. The core interface budgets keep the shares of the period
# that the specification's take (45% in, 50% query, 40% drain, 50% answer).
if {![info exists ::env(GRADE)]} {
    error "constraints/journal.sdc: GRADE is unset; name the speed grade, 850mhz or 1ghz"
}
set grade $::env(GRADE)
#                  core period  in_*  rq_*  dr_*  rs_*   (ps)
set grade_table {
    850mhz         {1176        530   590   470   590}
    1ghz           {1000        450   500   400   500}
}
if {![dict exists $grade_table $grade]} {
    error "constraints/journal.sdc: unknown speed grade GRADE=$grade; use 850mhz or 1ghz"
}
lassign [dict get $grade_table $grade] core_period ingress_budget query_budget drain_budget answer_budget

# CLOCKS
if {$mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period $core_period
}
set reg_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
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

# CORE CLOCK INTERFACES
set core [at_mean_arrival clk]

# ingress
set ingress [get_ports {in_tdata[*] in_tvalid in_tlast in_tag[*] in_lba[*] in_count[*]}]
set_input_delay {*}$core -max $ingress_budget $ingress
set_input_delay {*}$core -min 0 $ingress
set_output_delay {*}$core -max $ingress_budget [get_ports in_tready]
set_output_delay {*}$core -min 0 [get_ports in_tready]

# drain
set drain [get_ports {dr_data[*] dr_valid dr_last dr_end dr_tag[*] dr_lba[*] dr_error}]
set_output_delay {*}$core -max $drain_budget $drain
set_output_delay {*}$core -min 0 $drain
set_input_delay {*}$core -max $drain_budget [get_ports dr_ready]
set_input_delay {*}$core -min 0 [get_ports dr_ready]

# read query
set query [get_ports {rq_valid rq_id[*] rq_lba[*] rq_count[*]}]
set_input_delay {*}$core -max $query_budget $query
set_input_delay {*}$core -min 0 $query

# read answer and serve
set answer [get_ports {rs_valid rs_id[*] rs_code[*] rs_lba[*] rs_count[*] rs_data_valid rs_data[*] rs_data_last rs_data_error rs_data_id[*]}]
set_output_delay {*}$core -max $answer_budget $answer
set_output_delay {*}$core -min 0 $answer

# scan, chains 0 to 62 on clk
set scan_budget [expr {round(0.4 * $clk_period)}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 63} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# REGISTER PORT CLOCK INTERFACES
set front [at_mean_arrival clk_reg]

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$front -max 4000 $register_inputs
set_input_delay {*}$front -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_output_delay {*}$front -max 4000 $register_outputs
set_output_delay {*}$front -min 0 $register_outputs

# scan, chain 63 on clk_reg
set reg_scan_budget [expr {round(0.4 * $reg_period)}]
set_input_delay {*}$front -max $reg_scan_budget [get_ports {scan_in[63]}]
set_input_delay {*}$front -min 0 [get_ports {scan_in[63]}]
set_output_delay {*}$front -max $reg_scan_budget [get_ports {scan_out[63]}]
set_output_delay {*}$front -min 0 [get_ports {scan_out[63]}]

# CROSSINGS
# Both reset inputs are asynchronous and each passes a two-flop synchronizer in its own domain.
# They get a clock for the timer only, and the bound below replaces their budget.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
# The asynchronous resets are bounded to one core period instead of being timed against a clock.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n rst_reg_n}]
# Hold has no meaning at the first stage of a synchronizer.
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# The core holds its read data (rdata_hold) stable while the acknowledge level (ack_level) crosses
# two synchronizer stages, so core to front-end paths only need their skew bounded, to one core
# period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks clk_reg]
# Hold is not checked between the asynchronous clocks; the handshake sets the capture time.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
# The register bridge holds its request words (hold_write, hold_addr, hold_wdata) stable while the
# request level crosses two synchronizer stages, so front-end to core paths only need their skew
# bounded, to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg] -to [get_clocks clk]
# Hold is not checked between the asynchronous clocks; the handshake sets the capture time.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
