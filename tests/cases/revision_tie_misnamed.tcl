# Bad input of the revision placement hook: a tie cell that matches the revision ties' pattern
# but belongs to no bit.
set master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]
set inst [odb::dbInst_create $block $master u_registers.u_revision.extra_tie]
puts "added [$inst getName]"
