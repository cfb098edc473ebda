# TOP POWER GRID
# Wide M9 straps, each centred between two reserved M7 tracks, take the supply down to the
# rails, the SRAMs and the banks' M6 pins by single-column via stacks. The stacks land on free
# M6 and M7 tracks, so a rail under a reserved M6 track reaches its V6 by a short M5 jog, and
# the M9 straps themselves cover reserved M7 tracks with no metal below them. M8 straps over
# the rails are added after pdngen (flow/journal/grid.tcl).

source $::env(PRODUCT_RULES_TCL)
lassign $product_reserved(M7) axis reserved_offset reserved_period track_pitch

set block [ord::get_db_block]
set core [$block getCoreArea]

# Every cut pitch is 0.114 um: it keeps V6 and V7 cuts at their spacing and matches the
# M8-M9 rule of the deck. One column of cuts keeps each stack's M7 pad on one free track.
set cut_pitch 0.114

# bottom row of the column
# Its ground rail would lie on the die edge under a reserved M6 track, where no stack fits
# inside the die, so the row and its taps are removed.
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] != [$core yMin]} continue
    set box [$row getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
        set cell [$inst getBBox]
        if {[$cell yMin] == [$box yMin] && [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbRow_destroy $row
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
set core_x [ord::dbu_to_microns [$core xMin]]
set m9_width 1.2
set m9_offset [expr {$reserved_offset + $reserved_period / 2 - $core_x}]  ;# pdngen offsets the strap centre
set m9_pitch [expr {32 * $reserved_period}]

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -ongrid {M6 M7} -cut_pitch $cut_pitch -max_columns 1

# banks: their M6 straps meet the M9 straps that cross them
set banks {}
set rams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[string match fakeram* [$master getName]]} {
        lappend rams [$master getName]
    } else {
        lappend banks [$master getName]
    }
}
define_pdn_grid -name banks -macro -cells [lsort -unique $banks] -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M6 M9} -ongrid {M7} -cut_pitch $cut_pitch -max_columns 1

# SRAMs: their M4 supply pins meet the M9 straps
define_pdn_grid -name sram -macro -cells [lsort -unique $rams] -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M9} -ongrid {M6 M7} -cut_pitch $cut_pitch -max_columns 1
