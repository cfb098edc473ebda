# REVISION TIES
# The revision byte's tie cells and the nets of the used ones get dont_touch right after the
# netlist is read. The floorplan's dead-logic sweep would otherwise remove every unused twin,
# and tie and timing repair could split, buffer or resize the used ties.

set block [ord::get_db_block]
set pattern $::env(REVISION_TIES)

set ties {}
foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
        lappend ties $inst
    }
}
if {[llength $ties] != 16} {
    error "revision ties: [llength $ties] cells match $pattern, not 16"
}

set used 0
foreach inst $ties {
    $inst setDoNotTouch 1
    set net NULL
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            set net [$pin getNet]
        }
    }
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        $net setDoNotTouch 1
        incr used
    }
}
if {$used != 8} {
    error "revision ties: $used ties drive logic, not 8"
}
puts "revision ties: 16 cells kept, 8 in use"
