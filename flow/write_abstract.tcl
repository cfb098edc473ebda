source [file dirname [info script]]/open_stage.tcl

read_sdc $::env(STAGE_SDC)
estimate_parasitics -placement

# The model holds the block's own insertion delay only.
set_clock_latency -source 0 [all_clocks]

set name [[ord::get_db_block] getName]
write_timing_model $::env(VIEW_DIR)/$name.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
