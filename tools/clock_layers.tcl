# CLOCK TRUNK LAYERS
# Global routing keeps the clock on its trunk layers, and the detailed router is held to them
# too. Leaf nets, which reach the flops, SRAMs and clock gates, may use any layer.
source $::env(PRODUCT_RULES_TCL)
set trunk_layers $product_clock_layers($::env(PRODUCT_LEVEL))

set trunk {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![$master isBlock] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            lappend trunk [$net getName]
            break
        }
    }
}
set_net_routing -layers [lindex $trunk_layers 0]-[lindex $trunk_layers end] [get_nets $trunk]
puts "clock trunk on [join $trunk_layers -]: [llength $trunk] nets"
