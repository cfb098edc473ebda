set limit 32.0
set failed 0

proc fail {text} {
    puts "FAIL: $text"
    exit 1
}

if {![llength $argv]} {
    fail "no DEF given (tclsh scripts/check_slvt.tcl LEVEL.def ...)"
}

foreach path $argv {
    if {[catch {open $path r} channel]} {
        fail "cannot read $path"
    }
    set design ""
    set components 0
    set cells 0
    set slvt 0
    set declared -1
    set inside 0
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[regexp {^DESIGN\s+(\S+)\s*;} $line -> design]} continue
            if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
                set inside 1
            }
            continue
        }
        if {[regexp {^END COMPONENTS} $line]} break
        if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} continue
        incr components
        # Physical cells and macros carry no logic.
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        incr cells
        if {$flavour eq "SL"} {
            incr slvt
        }
    }
    close $channel
    if {$declared < 0 || !$inside} {
        fail "$path has no COMPONENTS section"
    }
    if {$components != $declared} {
        fail "$path lists $components components, not $declared"
    }
    if {!$cells} {
        fail "$path holds no standard cells"
    }
    set share [expr {100.0 * $slvt / $cells}]
    set verdict [expr {$share <= $limit ? "ok" : "over"}]
    if {$share > $limit} {
        set failed 1
    }
    puts [format "%-14s %6d cells, %6d SLVT, %5.1f%% (limit %.0f%%) %s" $design $cells $slvt $share $limit $verdict]
}

if {$failed} {
    puts FAIL
    exit 1
}
puts PASS
