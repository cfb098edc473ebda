# TOP MACROS
# The four bank copies fill the corners as one layout in four orientations, each with its pins
# towards the column and its buses towards the die's centre line. The header SRAM stands at
# the north end of the column and the commit log at the south end, both in its middle.

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set bank_width $::env(BANK_WIDTH)
set north_y $::env(BANK_NORTH_Y)

# {instance x y orientation}
set banks [list \
    [list u_bank0 0.0 $north_y R0] \
    [list u_bank1 [expr {$width - $bank_width}] $north_y MY] \
    [list u_bank2 0.0 0.0 MX] \
    [list u_bank3 [expr {$width - $bank_width}] 0.0 R180]]
foreach bank $banks {
    lassign $bank name x y orientation
    if {[$block findInst $name] eq "NULL"} {
        error "no bank instance $name"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

set header {}
set log {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend header $inst }
        fakeram_256x64  { lappend log $inst }
    }
}
if {[llength $header] != 1 || [llength $log] != 1} {
    error "expected one header SRAM and one commit log"
}

set grid 2.16                         ;# common step of rows (0.27) and M4 tracks (0.048)
set middle [expr {$width / 2}]
set ram_width [ord::dbu_to_microns [[$header getMaster] getWidth]]
set x [expr {round(($middle - $ram_width / 2) / 0.054) * 0.054}]
set header_height [ord::dbu_to_microns [[$header getMaster] getHeight]]
set header_y [expr {floor(($height - $header_height) / $grid) * $grid}]
place_macro -macro_name [$header getName] -location [list $x $header_y] -orientation R0 -exact
place_macro -macro_name [$log getName] -location [list $x 0.0] -orientation R0 -exact

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
