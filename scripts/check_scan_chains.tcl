proc fail {text} {
    puts "FAIL: $text"
    puts FAIL
    exit 1
}

if {![info exists ::env(STAGE_DB)]} {
    fail "STAGE_DB is not set"
}
if {![file exists $::env(STAGE_DB)]} {
    fail "no database $::env(STAGE_DB)"
}
read_db $::env(STAGE_DB)

set block [ord::get_db_block]
puts "scan chain report: [$block getName], $::env(STAGE_DB)"

proc signal_pins {master direction} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $direction} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# Buffers, inverters and delay cells pass the chain on; a clocked cell never does.
proc is_repeater {master} {
    expr {![$master isBlock] && [llength [signal_pins $master INPUT]] == 1 &&
          [llength [signal_pins $master OUTPUT]] == 1 && [$master findMTerm CLK] eq "NULL"}
}

proc is_flop {master} {
    expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}
}

# Chain ends that a net reaches through repeaters: {flop INST}, {block INST INDEX} at a
# hardened block's scan input, or {port INDEX} at a scan output.
proc chain_ends {net} {
    set ends {}
    set queue [list $net]
    set seen [dict create $net 1]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "OUTPUT" && [regexp {^scan_out\[([0-9]+)\]$} [$term getName] -> index]} {
                lappend ends [list port $index]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[is_flop $master] && $pin eq "SI"} {
                lappend ends [list flop $inst]
            } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
                lappend ends [list block $inst $index]
            } elseif {[is_repeater $master]} {
                set out [$inst findITerm [lindex [signal_pins $master OUTPUT] 0]]
                set next [$out getNet]
                if {$next ne "NULL" && ![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend queue $next
                }
            }
        }
    }
    return $ends
}

# SCAN ENABLE
# Every SE pin that the scan_en port reaches through repeaters.
set enabled [dict create]
set term [$block findBTerm scan_en]
if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    fail "scan_en port missing or unconnected"
}
set queue [list [$term getNet]]
set seen [dict create [$term getNet] 1]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[[$iterm getMTerm] getName] eq "SE"} {
            dict set enabled $inst 1
        } elseif {[is_repeater $master]} {
            set next [[$inst findITerm [lindex [signal_pins $master OUTPUT] 0]] getNet]
            if {$next ne "NULL" && ![dict exists $seen $next]} {
                dict set seen $next 1
                lappend queue $next
            }
        }
    }
}

# CHAINS
set inputs {}
foreach term [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$term getName] -> index]} {
        lappend inputs [list $index $term]
    }
}
if {![llength $inputs]} {
    fail "no scan_in port"
}

set on_chain [dict create]
set faults {}
set chains 0
set passes 0
foreach input [lsort -integer -index 0 $inputs] {
    lassign $input index term
    set net [$term getNet]
    set length 0
    set through {}
    set where "scan_in\[$index\]"
    while 1 {
        if {$net eq "NULL"} {
            lappend faults "chain $index: $where drives no net"
            break
        }
        set ends [chain_ends $net]
        if {[llength $ends] != 1} {
            lappend faults "chain $index: $where reaches [llength $ends] chain ends, not one"
            break
        }
        set end [lindex $ends 0]
        set kind [lindex $end 0]
        if {$kind eq "port"} {
            if {[lindex $end 1] != $index} {
                lappend faults "chain $index: $where reaches scan_out\[[lindex $end 1]\]"
            } else {
                incr chains
            }
            break
        }
        set inst [lindex $end 1]
        if {$kind eq "block"} {
            set inner [lindex $end 2]
            lappend through "[$inst getName] $inner"
            incr passes
            set where "[$inst getName]/scan_out\[$inner\]"
            set out [$inst findITerm "scan_out\[$inner\]"]
            set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
            continue
        }
        if {[dict exists $on_chain $inst]} {
            lappend faults "chain $index: [$inst getName] is met a second time"
            break
        }
        dict set on_chain $inst $index
        incr length
        set where [$inst getName]
        set out [$inst findITerm [lindex [signal_pins [$inst getMaster] OUTPUT] 0]]
        set net [$out getNet]
    }
    puts "chain $index: $length flops[expr {[llength $through] ? ", through [join $through {, }]" : ""}]"
}

# FLOPS OFF THE CHAINS
set flops 0
set off {}
set unenabled {}
foreach inst [$block getInsts] {
    if {![is_flop [$inst getMaster]]} continue
    incr flops
    if {![dict exists $on_chain $inst]} {
        lappend off [$inst getName]
    }
    if {![dict exists $enabled $inst]} {
        lappend unenabled [$inst getName]
    }
}
set spares 0
dict for {inst index} $on_chain {
    if {[string match spare_* [$inst getName]]} {
        incr spares
    }
}

puts "flops: $flops, on chains: [dict size $on_chain] (spares $spares), chains ending at their scan_out: $chains\
    of [llength $inputs], block chains passed: $passes"
foreach fault $faults {
    puts "FAIL $fault"
}
foreach name [lrange $off 0 9] {
    puts "FAIL flop $name is on no chain"
}
if {[llength $off] > 10} {
    puts "FAIL [expr {[llength $off] - 10}] more flops on no chain"
}
foreach name [lrange $unenabled 0 9] {
    puts "FAIL flop $name has SE off scan_en"
}
if {[llength $faults] || [llength $off] || [llength $unenabled] || $chains != [llength $inputs]} {
    puts FAIL
    exit 1
}
puts PASS
exit 0
