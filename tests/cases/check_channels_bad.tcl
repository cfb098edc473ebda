# Top database with u_bank0 moved 20 um east, which leaves an empty channel at the west edge.
#   STAGE_DB=build/journal/3_place.odb BAD_DB=build/checks/channels_bad.odb $PNR -exit tests/cases/check_channels_bad.tcl
#   STAGE_DB=build/checks/channels_bad.odb $PNR -exit scripts/check_channels.tcl
# The check must report a plain channel of 20 um at u_bank0 west and FAIL.
# PNR is the router's shell of tools/tools.mk, which wrote the databases.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set bank [$block findInst u_bank0]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + 20 * $dbu}] $y
$bank setPlacementStatus FIRM
write_db $::env(BAD_DB)
