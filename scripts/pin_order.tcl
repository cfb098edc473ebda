# Writes the pin order of a level: edge, position along the edge, layer and name of every pin.
# STAGE_DB and PIN_ORDER come from the environment.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]

set rows {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distances [dict create \
                west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
            set along [expr {$edge in {west east} ? $y : $x}]
            lappend rows [list $edge $along [[$box getTechLayer] getName] [$bterm getName]]
        }
    }
}

# Edges clockwise from the west, each from its low end.
set sorted [lsort -command {apply {{a b} {
    set edges {west 0 north 1 east 2 south 3}
    set by_edge [expr {[dict get $edges [lindex $a 0]] - [dict get $edges [lindex $b 0]]}]
    if {$by_edge != 0} { return $by_edge }
    return [expr {[lindex $a 1] - [lindex $b 1]}]
}}} $rows]

set file [open $::env(PIN_ORDER) w]
puts $file "edge,position_um,layer,pin"
foreach row $sorted {
    lassign $row edge along layer name
    puts $file [format "%s,%.3f,%s,%s" $edge [expr {double($along) / $dbu}] $layer $name]
}
close $file
puts "pin order: [llength $sorted] pin shapes written to $::env(PIN_ORDER)"
