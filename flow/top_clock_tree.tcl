set block [ord::get_db_block]

source $::env(PROJECT_DIR)/flow/macro_clock_gates.tcl

# CLOCK GATES BESIDE THEIR TREES
# The tree builder may leave a gate far from the root cell of the tree behind it. Its x1 output
# then drives the whole way, and every register behind it is clocked late: the 256 output
# registers of dr_data came 74 ps after the mean of the port registers, against sign-off's limit
# of 5% of the period. A gate more than 5 um from the one cell it drives is moved beside that
# cell, which also brings it nearer its enable and its own leaf; legalization follows below.
set gate_reach [ord::microns_to_dbu 5.0]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    set output [$inst findITerm GCLK]
    if {[$output getNet] eq "NULL"} continue
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    if {[[$root getMaster] isBlock]} continue
    lassign [$inst getLocation] gate_x gate_y
    lassign [$root getLocation] root_x root_y
    set distance [expr {abs($gate_x - $root_x) + abs($gate_y - $root_y)}]
    if {$distance <= $gate_reach} continue
    $inst setLocation [expr {$root_x - [[$inst getMaster] getWidth]}] $root_y
    puts [format "clock gate %s moved %.1f um, beside %s" [$inst getName] [ord::dbu_to_microns $distance] \
        [$root getName]]
}

# PORT BUFFERS
# A scan chain that ends on a flop with functional loads leaves its scan output on a shared
# net. Such an output gets a buffer of its own next to its pin, as every switching port must.
set block [ord::get_db_block]
set die [$block getDieArea]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set inset [ord::microns_to_dbu 2.0]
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
    set x [expr {min(max([$pin xMin], [$die xMin] + $inset), [$die xMax] - $inset - [$port_buffer getWidth])}]
    set y [expr {min(max([$pin yMin], [$die yMin] + $inset), [$die yMax] - $inset - [$port_buffer getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
    puts "port buffer on [$term getName]"
}
global_connect

# CONSTRAINTS BEHIND THE TREE
# The port delays count from the mean arrival at the registers, which exists only once the tree
# is built, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# SCAN ENABLE TREE
# Case analysis holds scan_en in every mode, so the timer sees no slew on its tree, while
# sign-off holds those pins to the slew limit. The spare flops and clock gates in the arms
# stretched one of its nets over 110 um, so the tree is repaired with the case lifted. Routing
# added 11% to the placement's estimate on one net of 95 scan enables (0.356 ns at sign-off
# against 0.32), so a fifth of each slew limit is kept in hand.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20

# SHIFT HOLD
# The chains run from QN straight into the next SI, which only the shift mode times.
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(TOP_SDC)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# FUNCTIONAL SETUP AND HOLD
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_SDC)
repair_timing_helper

# INPUT PORT BUFFERS
# Setup repair can take an input's port buffer out and leave logic on the port net, which
# sign-off fails (rq_lba[22] and [24] met an AND4 once). Such a port gets a buffer again,
# beside its pin, ahead of all its loads.
set index 0
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || [$term getNet] eq "NULL"} continue
    set logic 0
    foreach iterm [[$term getNet] getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set logic 1
        }
    }
    if {!$logic} continue
    set pin [$term getBBox]
    set x [expr {min(max([$pin xMin], [$die xMin] + $inset), [$die xMax] - $inset - [$port_buffer getWidth])}]
    set y [expr {min(max([$pin yMin], [$die yMin] + $inset), [$die yMax] - $inset - [$port_buffer getHeight])}]
    insert_buffer -net [[$term getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name input_port_buffer_$index -net_name input_port_net_$index
    incr index
    puts "input port buffer on [$term getName]"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
