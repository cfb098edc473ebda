source [file dirname [info script]]/open_corners.tcl

# CONSTRAINTS AND PARASITICS
# The wires are the open extractor's SPEF of the routed DEF, which is what sign-off times. The
# constraints are read again once the wires are in, so that the reference register of the port
# budgets is picked on the routed tree.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(STAGE_CORNERS) {
    read_spef -corner $corner $::env(STAGE_SPEF)
}
read_sdc $::env(STAGE_SDC)
foreach corner $::env(STAGE_CORNERS) {
    read_spef -corner $corner $::env(STAGE_SPEF)
}
set_dont_use $::env(ECO_DONT_USE)
source $::env(PRODUCT_PADDING_TCL)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Every net with a new, moved or resized cell on it loses its wires before the routes are
# updated, so the detailed router wires it anew.
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set ends {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend ends [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]
        }
        dict set pins [$net getName] [lsort $ends]
    }
    return $pins
}

# REPAIR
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
set before [net_pins $block]

# The case on scan_en is lifted here too, so that the repair sees the slew on its tree.
unset_case_analysis [get_ports scan_en]

# A level's own global-route settings, where it names them, come first, so that the changed nets
# see the same layers and adjustments as the base.
if {[info exists ::env(ECO_GLOBAL_ROUTE_TCL)]} {
    foreach settings $::env(ECO_GLOBAL_ROUTE_TCL) {
        source $settings
    }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
source $::env(ECO_HOLD_TCL)
detailed_placement

set touched 0
dict for {name ends} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $ends} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "nets to route again: $touched"

# ROUTING
global_route -end_incremental
detailed_route -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(ECO_DB)
write_sdc -no_timestamp $::env(ECO_SDC)
