# BANK SRAMS
# The four SRAMs stand along the west edge, flush with its north end, as two pairs. Each pair
# (one way, low and high half) faces a shared strip of wrapper registers: the west SRAM of a
# pair is mirrored so that its pins, on the macro's west side in R0, face east into the strip.
# The pairs stand back to back, 0.54 um apart: the SRAMs' M4 obstructions count as wide metal,
# which needs 0.072 um of spacing, and a gap narrower than the halo takes no cells.

set block [ord::get_db_block]
set site 0.054
set strip 9.72                        ;# wrapper register strip between the two SRAMs of a way
set gap 0.54                          ;# between the pairs
set grid 2.16                         ;# common step of rows (0.27) and M4 tracks (0.048)

set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend rams [$inst getName]
    }
}
set rams [lsort $rams]
if {[llength $rams] != 4} {
    error "expected four bank SRAMs, found [llength $rams]"
}

set master [[$block findInst [lindex $rams 0]] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set y [expr {floor(($top - $height) / $grid) * $grid}]

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

set x 0.0
foreach {west east} $rams {
    place_macro -macro_name $west -location [list $x $y] -orientation MY -exact
    set x [snap_up [expr {$x + $width + $strip}] $site]
    place_macro -macro_name $east -location [list $x $y] -orientation R0 -exact
    set x [snap_up [expr {$x + $width + $gap}] $site]
}

foreach name $rams {
    [$block findInst $name] setPlacementStatus FIRM
}
puts "bank SRAMs: [join $rams {, }] from x 0 to [format %.3f $x], y [format %.3f $y]"
