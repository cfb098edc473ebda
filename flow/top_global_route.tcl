source $::env(PRODUCT_PADDING_TCL)

# The platform keeps a quarter of every layer back for the detailed router. At the top a fifth
# is kept back on M2, where the cells' pins are reached, and a tenth on M3 and M4, which carry
# only the pins of the SRAMs, the banks and the top's west and east edges. M5 to M7 carry no
# pins, and the router already leaves their reserved clock tracks out, so they are not cut.
# A cut there rounds a whole track off every gcell edge that macros or stacks leave with only a
# few tracks. Over the header SRAM, whose VDD stacks take three of every nine M6 signal tracks in
# three columns, that was where most of the top's overflow sat.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
set_global_routing_layer_adjustment M5-M7 0
set_global_routing_layer_adjustment M3-M4 0.10

# CLOCK TRUNK LAYERS
# The global router keeps trunk nets on M6 and M7, and the detailed router is held to them too,
# or it drops short trunk pieces onto M4 and M5. A trunk net is the port's net, or one that
# drives a buffer or inverter, or one that reaches a bank's clock pin.
set trunk {}
set front {}
foreach port {clk clk_reg} {
    lappend front [[[ord::get_db_block] findBTerm $port] getNet]
}
while {[llength $front]} {
    set next {}
    foreach net $front {
        set is_trunk [expr {[llength [$net getBTerms]] > 0}]
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set master [[$sink getInst] getMaster]
            set name [$master getName]
            if {[$master isBlock]} {
                if {![string match fakeram* $name]} {
                    set is_trunk 1
                }
            } elseif {[regexp {^(BUF|INV|HB)} $name]} {
                set is_trunk 1
                lappend next [[[$sink getInst] getFirstOutput] getNet]
            } elseif {[string match ICG* $name] && [[$sink getMTerm] getName] eq "CLK"} {
                # a spare clock gate leaves GCLK open
                set gated [[[$sink getInst] findITerm GCLK] getNet]
                if {$gated ne "NULL"} {
                    lappend next $gated
                }
            }
        }
        if {$is_trunk} {
            lappend trunk [$net getName]
        }
    }
    set front $next
}
set_net_routing -layers M6-M7 $trunk
puts "clock trunk: [llength $trunk] nets held to M6 and M7"
