# BANK PINS
# Every signal pin lies on the east edge, which faces the top's column in the R0 copy. The
# clock and the two data buses come first from the south end, which is the side of the die's
# centre line in the north-west copy. Bit i of the return bus and bit i of the write bus
# share a pair of neighbouring M4 tracks, so both buses fit within 25 um. Control and scan
# follow to the north on every second track.

set block [ord::get_db_block]
set east [ord::dbu_to_microns [[$block getDieArea] xMax]]

set pin_layer M4
set track_pitch 0.048
set pin_depth 0.24

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# CLOCK PIN
# The clock enters on M6, the trunk layer that runs east to west, so its trunk needs no M4.
# It takes the middle free track of the fifth reserved period from the south edge, which is
# clear of the first pair of M6 supply straps and lies over the M4 tracks 21 to 28 that
# the signal pins leave empty. Reserved tracks map onto the top's reserved tracks in every
# orientation, so the track stays free in all four copies.
source $::env(PRODUCT_RULES_TCL)
lassign $product_reserved(M6) axis reserved_offset reserved_period clock_pitch
set clock_layer M6
set clock_y [expr {$reserved_offset + 4 * $reserved_period + 2 * $clock_pitch}]
set clock_width [[[ord::get_db_tech] findLayer $clock_layer] getWidth]
place_pin -pin_name clk -layer $clock_layer -location [list [expr {$east - $pin_depth / 2}] $clock_y] \
    -pin_size [list $pin_depth [ord::dbu_to_microns $clock_width]]

# SIGNAL PINS
# {ports tracks_per_pin}
set groups {}
set data {}
for {set bit 0} {$bit < 256} {incr bit} {
    lappend data "rt_data\[$bit\]" "wr_data\[$bit\]"
}
lappend groups [list $data 1]
lappend groups [list [list rt_valid rt_stream rt_last {*}[bus rt_crc 32]] 2]
lappend groups [list [list wr_valid {*}[bus wr_slot 5] {*}[bus wr_beat 4]] 2]
lappend groups [list [list cr_valid {*}[bus cr_slot 5] {*}[bus cr_crc 32]] 2]
lappend groups [list [list rd_valid rd_stream {*}[bus rd_slot 5] {*}[bus rd_ready 2] rd_credit] 2]
lappend groups [list [list rst_n scan_en {*}[bus scan_in 8] {*}[bus scan_out 8]] 2]

set order [concat clk {*}[lmap group $groups {lindex $group 0}]]
set ports [lsort [lmap term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    $term getName
}]]
if {[lsort $order] ne $ports} {
    error "bank pin order and netlist ports differ"
}

# M4 tracks lie at 0.012 + 0.048 k from the die corner.
set track 29
foreach group $groups {
    lassign $group names step
    foreach name $names {
        set y [expr {0.012 + $track * $track_pitch}]
        place_pin -pin_name $name -layer $pin_layer \
            -location [list [expr {$east - $pin_depth / 2}] $y] -pin_size [list $pin_depth 0.024]
        incr track $step
    }
    incr track 4
}
puts [format "bank pins: %d on the east edge, up to y %.3f" [llength $order] [expr {0.012 + $track * $track_pitch}]]
