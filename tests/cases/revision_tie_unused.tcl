# Bad input of the revision keep hook: the used tie of ID bit 0 drives nothing, so only 7 ties
# drive logic.
foreach inst [$block getInsts] {
    if {![string match {u_registers.u_revision.g_bit*0*.u_*} [$inst getName]]} continue
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} {
            puts "disconnected [$inst getName]"
            $inst setDoNotTouch 0
            [$pin getNet] setDoNotTouch 0
            $pin disconnect
        }
    }
}
