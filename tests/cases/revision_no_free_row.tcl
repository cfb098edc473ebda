# Bad input of the revision placement hook, on the globally placed database where the hook runs:
# the revision ties are set free again, as before the hook, and a placement blockage covers the
# rows and sites that the hook searches beside the reader of ID bit 0 (2 um up and down, 20 um
# either side, and the pair's width), so that pair has no free place.
foreach inst [$block getInsts] {
    if {![string match {u_registers.u_revision.*} [$inst getName]]} continue
    $inst setPlacementStatus PLACED
    if {![string match {*g_bit*0*.u_*} [$inst getName]]} continue
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} {
            foreach reader [[$pin getNet] getITerms] {
                if {[$reader getInst] ne $inst} {
                    set reader_inst [$reader getInst]
                }
            }
        }
    }
}
lassign [$reader_inst getLocation] x y
set reach [ord::microns_to_dbu 25]
set rise [ord::microns_to_dbu 5]
set die [$block getDieArea]
if {[info exists ::env(HOOK_CASE_UNBLOCKED)]} {
    puts "ties set free, no blockage"
    return
}
odb::dbBlockage_create $block [expr {max([$die xMin], $x - $reach)}] [expr {max([$die yMin], $y - $rise)}] \
    [expr {min([$die xMax], $x + $reach)}] [expr {min([$die yMax], $y + $rise)}]
puts "blocked 25 um either side of [$reader_inst getName] and 5 um up and down"
