# Bad input of the revision placement hook: the unused twin of ID bit 0 drives the bit's net
# too, so both ties of the bit are in use.
set pair {}
foreach inst [$block getInsts] {
    if {[string match {u_registers.u_revision.g_bit*0*.u_*} [$inst getName]]} {
        lappend pair $inst
    }
}
set used_net NULL
set twin_pin NULL
foreach inst $pair {
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal]} continue
        if {[$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} {
            set used_net [$pin getNet]
        } else {
            set twin_pin $pin
            set twin $inst
        }
    }
}
$twin setDoNotTouch 0
$used_net setDoNotTouch 0
if {[$twin_pin getNet] ne "NULL"} {
    [$twin_pin getNet] setDoNotTouch 0
    $twin_pin disconnect
}
$twin_pin connect $used_net
puts "connected [$twin getName] to [$used_net getName]"
