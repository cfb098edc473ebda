# Database with the spare groups near the core's lower-left corner taken out, for
# scripts/check_spares.tcl, which must then report cells beyond the reach and FAIL. The
# groups overlap, so every group that has a cell within 50 um of the corner goes.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set radius [ord::microns_to_dbu 50]

set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    if {hypot([$box xMin] - [$core xMin], [$box yMin] - [$core yMin]) < $radius} {
        dict set groups $group 1
    }
}
if {![dict size $groups]} {
    error "no spare group near the corner of [$block getName]"
}

set removed 0
foreach group [dict keys $groups] {
    set low [$block findNet spare_${group}_low]
    if {$low ne "NULL"} {
        $low setDoNotTouch 0
    }
    foreach inst [$block getInsts] {
        if {[string match spare_${group}_* [$inst getName]]} {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    if {$low ne "NULL"} {
        odb::dbNet_destroy $low
    }
}
puts "removed groups [join [lsort -integer [dict keys $groups]] {, }]: $removed cells"
write_db $::env(BAD_DB)
