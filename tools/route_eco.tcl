source [file dirname [info script]]/../flow/open_corners.tcl

# CONSTRAINTS ON THE ROUTED TREE
# The port budgets count from the mean arrival of the routed tree, which has moved since the
# tree was built, so the constraints are read again once the wires are extracted.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
read_sdc $::env(STAGE_SDC)
set_dont_use $::env(ECO_DONT_USE)
source $::env(PRODUCT_PADDING_TCL)

# REPAIR ON EXTRACTED WIRES
# Fillers give their sites back first, so that hold buffers find room, and are laid again after.
set block [ord::get_db_block]
set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        lappend fillers [$master getName]
    }
}
set fillers [lsort -unique $fillers]
remove_fillers

# The case on scan_en is lifted here too, so that the repair sees the slew on its tree.
unset_case_analysis [get_ports scan_en]

# Only ends that miss the hold margin get buffers, so that a near miss costs a few cells.
repair_routed_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -hold_args [list -hold_missed_only] -extract_args [list -ext_model_file $rules] \
    -route_args [list -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1]

filler_placement $fillers
global_connect
check_placement -verbose

# RESULT
extract_parasitics -for_timing -ext_model_file $rules
read_sdc $::env(STAGE_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(ECO_DB)
write_sdc -no_timestamp $::env(ECO_SDC)
