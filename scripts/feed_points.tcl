proc fail {text} {
    puts "feed points: $text"
    puts FAIL
    exit 1
}

# options of a grid command as a dict, a flag without a value as 1
proc command_options {words} {
    set result [dict create]
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        set next [lindex $words $i+1]
        if {$i + 1 < [llength $words] && !([string match -* $next] && ![string is double -strict $next])} {
            dict set result $word $next
            incr i
        } else {
            dict set result $word 1
        }
    }
    return $result
}

proc read_file {path} {
    if {[catch {open $path} channel]} {
        fail "cannot read $path"
    }
    set text [read $channel]
    close $channel
    return $text
}

# OPTIONS
set options [dict create]
foreach {name value} $argv {
    if {![string match --* $name]} {
        fail "unknown argument $name"
    }
    dict set options [string range $name 2 end] $value
}
foreach name {rules grid floorplan config pitch pad origin columns rows even odd along across column-across} {
    if {![dict exists $options $name]} {
        fail "--$name is missing"
    }
}
if {[dict exists $options check] == [dict exists $options write]} {
    fail "give exactly one of --check FILE and --write FILE"
}
set bump_pitch [dict get $options pitch]
set pad_half [expr {[dict get $options pad] / 2.0}]
lassign [dict get $options origin] origin_x origin_y
set columns [dict get $options columns]
set rows [dict get $options rows]

# FLOORPLAN
# Make variables of the floorplan, then the top's core area with them filled in.
set make_vars [dict create]
foreach line [split [read_file [dict get $options floorplan]] \n] {
    if {[regexp {^export\s+(\w+)\s*=\s*(\S.*)$} $line -> name value]} {
        dict set make_vars $name [string trim $value]
    }
}
set core_area ""
foreach line [split [read_file [dict get $options config]] \n] {
    if {[regexp {^export\s+CORE_AREA\s*=\s*(.*)$} $line -> value]} {
        set core_area [regsub -all {\$\((\w+)\)} $value {[dict get $make_vars \1]}]
        if {[catch {subst -nobackslashes -novariables $core_area} core_area]} {
            fail "CORE_AREA names an unknown make variable: $core_area"
        }
    }
}
if {[llength $core_area] != 4 || ![dict exists $make_vars BANK_WIDTH]} {
    fail "no core area or bank width in the floorplan settings"
}
lassign $core_area core_x - core_right
# The banks stand at the west and east edges, so the column lies between them.
set bank_width [dict get $make_vars BANK_WIDTH]
set column_west [expr {$core_x + $bank_width}]
set column_east [expr {$core_right - $bank_width}]

# M9 STRAPS
# The grid script's own commands for the core grid and its M9 straps are run here against
# stand-ins that keep their options.
set commands {}
set command ""
foreach line [split [string map [list "\\\n" " "] [read_file [dict get $options grid]]] \n] {
    append command $line \n
    if {[info complete $command]} {
        lappend commands [string trim $command]
        set command ""
    }
}
set grid_interp [interp create -safe]
interp eval $grid_interp [read_file [dict get $options rules]]
interp eval $grid_interp [list set core_x $core_x]
interp eval $grid_interp {
    set grid_options {}
    set stripe_options {}
    set domain_options {}
    proc set_voltage_domain {args} { lappend ::domain_options $args }
    proc define_pdn_grid {args} { lappend ::grid_options $args }
    proc add_pdn_stripe {args} { lappend ::stripe_options $args }
}
foreach command $commands {
    if {[regexp {^lassign \$product_reserved\(\w+\)} $command]
            || [regexp {^set m9_\w+ } $command]
            || [regexp {^set_voltage_domain .*-name CORE( |$)} $command]
            || [regexp {^define_pdn_grid .*-name core( |$)} $command]
            || [regexp {^add_pdn_stripe .*-grid core .*-layer M9( |$)} $command]} {
        interp eval $grid_interp $command
    }
}
set domains [interp eval $grid_interp {set domain_options}]
set grids [interp eval $grid_interp {set grid_options}]
set stripes [interp eval $grid_interp {set stripe_options}]
if {[llength $domains] != 1 || [llength $grids] != 1 || [llength $stripes] != 1} {
    fail "expected one core domain, one core grid and one M9 stripe command in [dict get $options grid]"
}
set domain [command_options [lindex $domains 0]]
set grid [command_options [lindex $grids 0]]
set stripe [command_options [lindex $stripes 0]]
foreach name {-width -spacing -pitch -offset} {
    if {![dict exists $stripe $name]} {
        fail "the M9 stripe command has no $name"
    }
}
set first_net [expr {[dict exists $stripe -starts_with] ? [dict get $stripe -starts_with] :
                     ([dict exists $grid -starts_with] ? [dict get $grid -starts_with] : "POWER")}]
set net_of(POWER) [dict get $domain -power]
set net_of(GROUND) [dict get $domain -ground]
foreach net [list [dict get $options even] [dict get $options odd]] {
    if {$net ni [list $net_of(POWER) $net_of(GROUND)]} {
        fail "the bumps' net $net is not a supply of the core domain"
    }
}
set strap_pitch [dict get $stripe -pitch]
set first [expr {$core_x + [dict get $stripe -offset]}]
set second [expr {$first + [dict get $stripe -spacing] + [dict get $stripe -width]}]
set other [expr {$first_net eq "POWER" ? "GROUND" : "POWER"}]
set straps [dict create $net_of($first_net) {} $net_of($other) {}]
for {set k 0} {$first + $k * $strap_pitch < $core_right} {incr k} {
    dict lappend straps $net_of($first_net) [expr {$first + $k * $strap_pitch}]
    if {$second + $k * $strap_pitch < $core_right} {
        dict lappend straps $net_of($other) [expr {$second + $k * $strap_pitch}]
    }
}

# FEED POINTS
# Under each pad, every strap of the pad's net gets a point at each offset along it. Across a
# strap the points lie at the offsets of the arms, or of the column between the banks.
set sources [dict create [dict get $options even] {} [dict get $options odd] {}]
set epsilon 1e-6
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set pad_x [expr {$origin_x + $column * $bump_pitch}]
        set pad_y [expr {$origin_y + $row * $bump_pitch}]
        set net [expr {($column + $row) % 2 ? [dict get $options odd] : [dict get $options even]}]
        set xs {}
        foreach centre [dict get $straps $net] {
            foreach key {across column-across} {
                foreach offset [dict get $options $key] {
                    set x [expr {$centre + $offset}]
                    set in_column [expr {$x >= $column_west - $epsilon && $x <= $column_east + $epsilon}]
                    if {$in_column != ($key eq "column-across")} continue
                    if {abs($x - $pad_x) > $pad_half + $epsilon} continue
                    lappend xs $x
                }
            }
        }
        foreach x [lsort -real -unique $xs] {
            foreach offset [lsort -real [dict get $options along]] {
                dict lappend sources $net [format {["M9", %.3f, %.3f]} $x [expr {$pad_y + $offset}]]
            }
        }
    }
}
set generated {}
dict for {net points} $sources {
    if {![llength $points]} {
        fail "no feed point on $net"
    }
    dict set generated $net "sources.$net = \[[join $points {, }]\]"
}

# COMMITTED LISTS
set target [dict get $options [expr {[dict exists $options check] ? "check" : "write"}]]
set lines [split [read_file $target] \n]
set section ""
set found [dict create]
set index 0
foreach line $lines {
    if {[regexp {^\[([^\]]+)\]\s*$} $line -> section]} {
    } elseif {[regexp {^sources\.(\w+)\s*=} $line -> net]} {
        if {$section ne "power" || ![dict exists $generated $net] || [dict exists $found $net]} {
            fail "$target: unexpected source list of $net"
        }
        dict set found $net $index
    }
    incr index
}
dict for {net text} $generated {
    if {![dict exists $found $net]} {
        fail "$target has no source list of $net under \[power\]"
    }
}

if {[dict exists $options write]} {
    dict for {net index} $found {
        lset lines $index [dict get $generated $net]
    }
    set channel [open $target w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    dict for {net points} $sources {
        puts "feed points: $net [llength $points] written to $target"
    }
    exit 0
}

set entry {\["M9", -?\d+\.\d{3}, -?\d+\.\d{3}\]}
set differences 0
dict for {net index} $found {
    set committed [lindex $lines $index]
    regexp {^sources\.\w+\s*=\s*(.*)$} $committed -> value
    if {![regexp "^\\\[(${entry}(, ${entry})*)?\\\]\$" [string trim $value]]} {
        fail "$target: the source list of $net is not a list of M9 points"
    }
    set have [regexp -all -inline $entry $value]
    set want [dict get $sources $net]
    if {$have eq $want} {
        puts "feed points: $net [llength $want] equal the generated list"
        continue
    }
    incr differences
    puts "feed points: $net has [llength $have] points, the generator gives [llength $want]"
    for {set i 0} {$i < max([llength $have], [llength $want])} {incr i} {
        if {[lindex $have $i] ne [lindex $want $i]} {
            puts "  first difference at point [expr {$i + 1}]: committed [lindex $have $i], generated [lindex $want $i]"
            break
        }
    }
}
puts [expr {$differences ? "FAIL" : "PASS"}]
exit [expr {$differences ? 1 : 0}]
