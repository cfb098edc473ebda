# PORT BUFFERS
# A scan chain that ends on a flop with functional loads leaves its scan output on a shared
# net. Such an output gets a buffer of its own next to its pin, as every switching port must.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set offset [ord::microns_to_dbu 2.0]
set index 0
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "OUTPUT" || [$term getSigType] ne "SIGNAL"} continue
    set net [$term getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} continue
    set buffer [odb::dbInst_create $block $port_buffer port_buffer_$index]
    set port_net [odb::dbNet_create $block port_net_$index]
    $term disconnect
    $term connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set pin [$term getBBox]
    $buffer setLocation [expr {[$pin xMin] - [$port_buffer getWidth] - $offset}] [$pin yMin]
    $buffer setPlacementStatus PLACED
    incr index
    puts "port buffer on [$term getName]"
}
global_connect

# CONSTRAINTS BEHIND THE TREE
# The port delays count from the mean arrival at the registers, which exists only once the tree
# is built, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
estimate_parasitics -placement

# SCAN ENABLE TREE
# Case analysis holds scan_en in every mode, so the timer sees no slew on its tree, while
# sign-off holds those pins to the slew limit. The tree is repaired with the case lifted.
unset_case_analysis [get_ports scan_en]
repair_design

# SHIFT HOLD
# The chains run from QN straight into the next SI, which only the shift mode times.
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(BANK_SDC)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# FUNCTIONAL SETUP AND HOLD
set ::env(SIGNOFF_MODE) func
read_sdc $::env(BANK_SDC)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUMMARY
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
