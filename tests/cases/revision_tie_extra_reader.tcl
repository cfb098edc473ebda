# Bad input of the revision placement hook: the net of ID bit 0 also drives a new inverter, so
# the used tie feeds more than the read multiplexer.
foreach inst [$block getInsts] {
    if {![string match {u_registers.u_revision.g_bit*0*.u_*} [$inst getName]]} continue
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} {
            set net [$pin getNet]
        }
    }
}
$net setDoNotTouch 0
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] revision_case_inverter]
[$inverter findITerm A] connect $net
puts "[$net getName] drives [$inverter getName] as well"
