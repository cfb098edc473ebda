# BANK POWER GRID
# Rails on M1 and M2, straps on M5 and M6, and the M6 straps are the bank's supply pins. The M6
# straps are 0.16 um wide and centred between two reserved tracks, so each covers the three
# tracks in between and keeps the minimum spacing to both reserved ones.

source $::env(PRODUCT_RULES_TCL)
lassign $product_reserved(M6) axis reserved_offset reserved_period track_pitch

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
set strap_width 0.16
set core_y [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set first_centre [expr {$reserved_offset + $reserved_period / 2 + 2 * $reserved_period}]
set m6_offset [expr {$first_centre - $core_y}]  ;# pdngen offsets the strap centre
set m6_pitch [expr {21 * $reserved_period}]
set m6_spacing [expr {$reserved_period - $strap_width}]

define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The rails in the register strips between two SRAMs end at the macros' halos and are fed from
# the M5 straps inside the strip alone, so the M5 pitch sets the bank's worst drop there.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $m6_spacing \
    -pitch $m6_pitch -offset $m6_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their M4 supply pins meet the M5 straps that cross them
set rams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend rams [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $rams] -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
