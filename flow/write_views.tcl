source [file dirname [info script]]/open_corners.tcl

# The constraints are read with TIMING_VIEW set, so the ports have no driving cell, whose delay
# would otherwise count into every arc of the view.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)

# The reference register of the port budgets is picked again on these wires, and the wires are
# read once more behind the loads of the constraints.
read_sdc $::env(STAGE_SDC)
read_spef $::env(STAGE_SPEF)

# The model holds the block's own insertion delay only.
set_clock_latency -source 0 [all_clocks]

set corner $::env(STAGE_CORNERS)
set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
