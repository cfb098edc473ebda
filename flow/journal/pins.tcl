# TOP PINS
# Ingress on the west edge and drain on the east, each inside its arm between the banks, on
# M4 and the free M6 tracks. Read query and serve on the south edge and the register port,
# clock, resets and scan on the north, both inside the column, on M5.

# The flow sources this file inside a procedure, so what the procedures below read is global.
set ::block [ord::get_db_block]
set die [$::block getDieArea]
set ::west [ord::dbu_to_microns [$die xMin]]
set ::east [ord::dbu_to_microns [$die xMax]]
set ::south [ord::dbu_to_microns [$die yMin]]
set ::north [ord::dbu_to_microns [$die yMax]]
namespace eval :: { source $::env(PRODUCT_RULES_TCL) }
set block $::block
set west $::west
set east $::east
set south $::south
set north $::north

set bank_width $::env(BANK_WIDTH)
set bank_height $::env(BANK_HEIGHT)
set arm_low [expr {$south + $bank_height}]
set arm_high $::env(BANK_NORTH_Y)
set column_low [expr {$west + $bank_width}]
set column_high [expr {$east - $bank_width}]
set ::pin_depth 0.24
set ::margin 0.5

proc ports_like {pattern} {
    set names {}
    foreach term [$::block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        if {[string match $pattern [$term getName]]} {
            lappend names [$term getName]
        }
    }
    return [lsort -dictionary $names]
}

# Places NAMES in order on SLOTS {position layer}, spread evenly over them.
proc place_on {names slots edge} {
    set count [llength $names]
    set room [llength $slots]
    if {$count > $room} {
        error "$count pins for $room places on the $edge edge"
    }
    set index 0
    foreach name $names {
        lassign [lindex $slots [expr {int($index * double($room) / $count)}]] position layer
        set thick [expr {$layer eq "M6" ? 0.032 : 0.024}]
        switch $edge {
            west  { set location [list [expr {$::west + $::pin_depth / 2}] $position]; set size [list $::pin_depth $thick] }
            east  { set location [list [expr {$::east - $::pin_depth / 2}] $position]; set size [list $::pin_depth $thick] }
            south { set location [list $position [expr {$::south + $::pin_depth / 2}]]; set size [list $thick $::pin_depth] }
            north { set location [list $position [expr {$::north - $::pin_depth / 2}]]; set size [list $thick $::pin_depth] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
}

# Horizontal slots in an arm: every second M4 track and each M6 track that is not reserved.
proc arm_slots {low high} {
    lassign $::product_reserved(M6) axis offset period pitch
    set slots {}
    for {set k [expr {int(ceil(($low + $::margin - 0.012) / 0.096))}]} {0.012 + 0.096 * $k < $high - $::margin} {incr k} {
        lappend slots [list [expr {0.012 + 0.096 * $k}] M4]
    }
    for {set k [expr {int(ceil(($low + $::margin - $offset) / $pitch))}]} {$offset + $pitch * $k < $high - $::margin} {incr k} {
        if {$k % 4 != 0} {
            lappend slots [list [expr {$offset + $pitch * $k}] M6]
        }
    }
    return [lsort -real -index 0 $slots]
}

# Vertical slots in the column: every second M5 track.
proc column_slots {low high} {
    set slots {}
    for {set k [expr {int(ceil(($low + $::margin - 0.012) / 0.096))}]} {0.012 + 0.096 * $k < $high - $::margin} {incr k} {
        lappend slots [list [expr {0.012 + 0.096 * $k}] M5]
    }
    return $slots
}

# ingress and drain
place_on [ports_like in_*] [arm_slots $arm_low $arm_high] west
place_on [ports_like dr_*] [arm_slots $arm_low $arm_high] east

# read query and serve
place_on [concat [ports_like rq_*] [ports_like rs_*]] [column_slots $column_low $column_high] south

# Clock in the middle of the north edge, the register port west of it, scan east of it.
set middle [expr {($column_low + $column_high) / 2}]
place_on [concat [ports_like reg_*] clk_reg rst_reg_n] [column_slots $column_low [expr {$middle - 2}]] north
# The clock enters on M7, the trunk's upper layer, on the free M7 track nearest the middle.
lassign $::product_reserved(M7) axis offset period pitch
set track [expr {round(($middle - $offset) / $pitch)}]
if {$track % 4 == 0} {
    incr track
}
place_pin -pin_name clk -layer M7 -location [list [expr {$offset + $track * $pitch}] [expr {$north - $::pin_depth / 2}]] \
    -pin_size [list 0.032 $::pin_depth]
place_on [concat rst_n scan_en [ports_like scan_in*] [ports_like scan_out*]] \
    [column_slots [expr {$middle + 2}] $column_high] north

set placed 0
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] ne "NONE"} {
        incr placed
    }
}
puts "top pins: $placed placed"
