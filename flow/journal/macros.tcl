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

# The header SRAM's pins share the height of the north banks' pins, so it moves up to put its
# pins on the same M4 tracks as theirs (see below).
set m4 [[ord::get_db_tech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
if {[$m4_grid getNumGridPatternsY] != 1} {
    error "expected one M4 track pattern in y"
}
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
set data_box [[[$block findInst u_bank0] findITerm {rt_data[0]}] getBBox]
set bank_track [expr {([$data_box yMin] + [$data_box yMax]) / 2}]
set shift [expr {($bank_track - $m4_origin) % $m4_step}]
set header_y [expr {$header_y + [ord::dbu_to_microns $shift]}]
if {$header_y + $header_height > $height} {
    set header_y [expr {$header_y - [ord::dbu_to_microns $m4_step]}]
}
place_macro -macro_name [$header getName] -location [list $x $header_y] -orientation R0 -exact
place_macro -macro_name [$log getName] -location [list $x 0.0] -orientation R0 -exact

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# M4 TRACKS AT THE BANK PINS
# A bank's M4 pins lie on its own track grid, and the north origin and the mirrored south
# copies put them 8 or 24 nm off the top's M4 tracks, where the router finds no access. No
# origin that keeps the reserved M6 tracks aligned can fix that, so over the height of each
# bank's pins, and of the header SRAM's beside them, the top's M4 tracks follow the pins instead.
# M4 pin rows of the blocks and SRAMs, {first last} in dbu, merged where they share tracks; the
# bank's clock pin lies on M6 and takes no part.
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set centres {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin_box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        if {[$pin_box getTechLayer] ne $m4} continue
        set box [$iterm getBBox]
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set centres [lsort -integer $centres]
    foreach centre $centres {
        if {($centre - [lindex $centres 0]) % $m4_step != 0} {
            error "[$inst getName] has M4 pins on more than one track grid"
        }
    }
    if {([lindex $centres 0] - $m4_origin) % $m4_step == 0} continue
    lappend rows [list [lindex $centres 0] [lindex $centres end]]
}
set bands {}
foreach row [lsort -integer -index 0 $rows] {
    lassign $row first final
    lassign [lindex $bands end] band_first band_final
    if {[llength $bands] && $first <= $band_final + $m4_step} {
        if {($first - $band_first) % $m4_step != 0} {
            error "M4 pins off two track grids meet at [ord::dbu_to_microns $first] um"
        }
        lset bands end [list $band_first [expr {max($final, $band_final)}]]
    } else {
        lappend bands $row
    }
}

# Stock tracks keep one pitch of room from the tracks of a band.
set patterns {}
set next $m4_origin
set last [expr {$m4_origin + ($m4_count - 1) * $m4_step}]
foreach band $bands {
    lassign $band first final
    set below [expr {($first - $m4_step - $next) / $m4_step + 1}]
    if {$below > 0} {
        lappend patterns [list $next $below]
    }
    lappend patterns [list $first [expr {($final - $first) / $m4_step + 1}]]
    set next [expr {$m4_origin + (($final + $m4_step - $m4_origin) / $m4_step + 1) * $m4_step}]
}
lappend patterns [list $next [expr {($last - $next) / $m4_step + 1}]]

set x_patterns {}
for {set i 0} {$i < [$m4_grid getNumGridPatternsX]} {incr i} {
    lappend x_patterns [$m4_grid getGridPatternX $i]
}
odb::dbTrackGrid_destroy $m4_grid
set m4_grid [odb::dbTrackGrid_create $block $m4]
foreach pattern $x_patterns {
    $m4_grid addGridPatternX {*}$pattern
}
foreach pattern $patterns {
    lassign $pattern origin count
    $m4_grid addGridPatternY $origin $count $m4_step
}
puts "top M4 tracks: [llength $bands] bands on bank pins, [llength $patterns] patterns"
