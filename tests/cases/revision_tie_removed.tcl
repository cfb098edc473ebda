# Bad input of the revision hooks: the pair of revision ties of ID bit 3 is taken out, so only
# 14 ties and 7 bits are left.
foreach inst [$block getInsts] {
    if {[string match {u_registers.u_revision.g_bit*3*.u_*} [$inst getName]]} {
        puts "removed [$inst getName]"
        $inst setDoNotTouch 0
        foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL"} {
                [$pin getNet] setDoNotTouch 0
            }
        }
        odb::dbInst_destroy $inst
    }
}
