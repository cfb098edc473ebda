# SETUP REPAIR ON EXTRACTED WIRES
# The router's repair after detailed routing times its own extraction, which reads about 7% more
# capacitance than the open extractor that the stages and sign-off use. That is on the safe side
# for setup and hides hold, so this repair makes no hold repair: the ECO stage after it repairs
# hold, and setup again, on the open extractor's wires. The repair places its cells with the
# product padding.
source $::env(PRODUCT_PADDING_TCL)
set ::clock_tree_built 1
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact]

set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin $::env(TOP_SETUP_MARGIN) -skip_hold -extract_args $extract_args
