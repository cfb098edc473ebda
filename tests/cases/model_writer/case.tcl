# The model-writer case at SS. CASE_SIDE=design times case_top and writes its model to CASE_MODEL;
# CASE_SIDE=model times the model of CASE_MODEL inside case_model. Both print RESULT lines.
set here [file dirname [file normalize [info script]]]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach lib {INVBUF_RVT_SS_nldm_220122.lib.gz SEQ_RVT_SS_nldm_220123.lib SIMPLE_RVT_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_$lib
}
if {$::env(CASE_SIDE) eq "design"} {
    read_liberty $here/block.lib
    read_verilog $here/case.v
    link_design case_top
} else {
    read_liberty $::env(CASE_MODEL)
    read_verilog $here/case_model.v
    link_design case_model
}
read_sdc $here/case.sdc
foreach port {in1 in3 in4 in5} {
    puts [format "RESULT %s setup %s %.1f" $::env(CASE_SIDE) $port [get_property [get_ports $port] slack_max]]
}
if {$::env(CASE_SIDE) eq "design"} {
    report_clock_latency -include_internal_latency -digits 1
    write_timing_model -library_name case_model_lib -cell_name case_top $::env(CASE_MODEL)
}
exit 0
