# Bank database with one fault of each product rule, for scripts/check_rules.tcl.
#   STAGE_DB=build/journal_bank/3_place.odb BAD_DB=build/checks/rules_bad.odb $PNR -exit tests/cases/check_rules_bad.tcl
#   STAGE_DB=build/checks/rules_bad.odb PLATFORM_DIR=build/platform/asap7_product $PNR -exit scripts/check_rules.tcl
# The check must print 1 for (a), at least 1 for (b) and 1 for (c), and FAIL.
# PNR is the router's shell of tools/tools.mk, which wrote the databases.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc add_segment {net layer x0 y0 x1 y1} {
    set wire [$net getWire]
    set encoder [odb::dbWireEncoder]
    if {$wire eq "NULL"} {
        $encoder begin [odb::dbWire_create $net]
    } else {
        $encoder append $wire
    }
    $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
    $encoder addPoint $x0 $y0
    $encoder addPoint $x1 $y1
    $encoder end
}

# clock root on M2
add_segment [[$block findBTerm clk] getNet] M2 20000 40000 30000 40000

# a data net on the reserved M6 track at y = 0.016 + 40 x 0.256 um
add_segment [[$block findBTerm rd_credit] getNet] M6 20000 10256 30000 10256

# a flop pushed against its left neighbour
set row_cells {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
set box [$flop getBBox]
set left ""
foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {$inst eq $flop || [$other yMin] != [$box yMin] || [$other xMax] > [$box xMin]} continue
    if {$left eq "" || [$other xMax] > [[$left getBBox] xMax]} {
        set left $inst
    }
}
lassign [$flop getLocation] x y
$flop setLocation [[$left getBBox] xMax] $y

write_db $::env(BAD_DB)
