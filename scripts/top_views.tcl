source [file join [file dirname [info script]] .. flow open_corners.tcl]

# The constraints are read with TIMING_VIEW set, so the ports carry no driving cell whose delay
# would count into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

if {![file exists $::env(STAGE_SPEF)]} {
    puts "no parasitics $::env(STAGE_SPEF)"
    exit 1
}
read_spef $::env(STAGE_SPEF)

# Port budgets count from the mean clock arrival, which moves once the extracted wires are in.
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# The model keeps the block's own insertion and no source latency.
set_clock_latency -source 0 [all_clocks]

set lib $::env(VIEW_DIR)/$::env(VIEW_NAME).lib
write_timing_model -library_name $::env(VIEW_NAME) $lib
puts "timing model: $lib"
