# TOP POWER GRID
# Narrow M9 straps take the supply down to the rails, the SRAMs and the banks' M6 pins. Each is
# 0.16 um wide and centred between two reserved M7 tracks, so the M7 pads of its via stacks stay
# off them. The stacks are put on the M6 and M7 routing tracks, which the product rules have
# already cleared of reserved ones. A rail that lies on a reserved M6 track gets no complete
# stack this way, and check_power_grid reports it cut off.

source $::env(PRODUCT_RULES_TCL)
lassign $product_reserved(M7) axis reserved_offset reserved_period track_pitch

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set m9_width 0.16
set m9_offset [expr {$reserved_offset + $reserved_period / 2 - $core_x}]  ;# pdngen offsets the strap centre
set m9_pitch [expr {8 * $reserved_period}]

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$reserved_period - $m9_width}] \
    -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -ongrid {M6 M7}

# banks: their M6 straps meet the M9 straps that cross them
set banks {}
set rams {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[string match fakeram* [$master getName]]} {
        lappend rams [$master getName]
    } else {
        lappend banks [$master getName]
    }
}
define_pdn_grid -name banks -macro -cells [lsort -unique $banks] -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M6 M9} -ongrid {M7}

# SRAMs: their M4 supply pins meet the M9 straps
define_pdn_grid -name sram -macro -cells [lsort -unique $rams] -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M9} -ongrid {M6 M7}
