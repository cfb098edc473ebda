# TOP POWER GRID
# Wide M9 straps and an M8 mesh over the whole die spread the bump current, and single-column
# via stacks take it down to the rails, the SRAMs and the banks' M6 pins. The stacks land on
# free M6 and M7 tracks, so a rail under a reserved M6 track reaches its V6 by a short M5 jog.
# The M8 mesh and its V8 arrays are added after pdngen (flow/journal/grid.tcl).

source $::env(PRODUCT_RULES_TCL)
lassign $product_reserved(M7) axis reserved_offset reserved_period track_pitch

set block [ord::get_db_block]
set core [$block getCoreArea]

# Every cut pitch is 0.114 um: it keeps V6 and V7 cuts at their spacing and matches the
# M8-M9 rule of the deck. One column of cuts keeps each stack's M7 pad on one free track.
set cut_pitch 0.114

# end rows of the column
# The rails nearest the north and south edges run under the I/O pins, where no stack fits and
# no repair strap fits between the wide M9 straps, so the two rows at each end and their taps
# are removed.
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$core yMin] + 2 * $row_height && [$box yMax] <= [$core yMax] - 2 * $row_height} continue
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
# The straps lie where the column's strap pairs of the old grid lay, 1.024 um from each bump
# feed point of the sign-off configuration, so that every feed point lies inside a strap of its
# net. At 3.0 um and a 4.096 um step they keep the 1 um spacing of wide M9.
set core_x [ord::dbu_to_microns [$core xMin]]
set m9_width 3.0
set m9_pitch [expr {32 * $reserved_period}]
set m9_offset [expr {$reserved_offset + $reserved_period / 2 + 12 * $reserved_period - $core_x}]  ;# centre of the first strap

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset $m9_offset -starts_with GROUND -extend_to_boundary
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
