# REPAIR ON EXTRACTED WIRES
# Hold moves once the clock tree's own wires are extracted, most on short paths from ports and
# along the scan chains, so both modes are repaired here, scan shift first. The repair places
# its cells with the product padding.
source $::env(PRODUCT_PADDING_TCL)
set ::clock_tree_built 1
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact]

set ::env(SIGNOFF_MODE) shift
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
repair_routed_timing -hold_margin $::env(TOP_HOLD_MARGIN) -skip_design -extract_args $extract_args

set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin $::env(TOP_SETUP_MARGIN) -hold_margin $::env(TOP_HOLD_MARGIN) \
    -extract_args $extract_args
