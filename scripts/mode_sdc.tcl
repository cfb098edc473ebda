source [file join [file dirname [info script]] .. flow open_corners.tcl]

# The full constraints of the mode, drivers included, with the port budgets counted from the
# mean clock arrival on the extracted wires, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 3 $::env(MODE_SDC)
puts "constraints of mode $::env(SIGNOFF_MODE): $::env(MODE_SDC)"
