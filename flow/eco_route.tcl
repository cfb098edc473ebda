read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

# EDIT STEPS
# An edit list calls these for every pin it moves. Cells are only looked up, never made.
set ::eco_nets {}

proc eco_pin {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin_name"
    }
    return $iterm
}

proc eco_touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::eco_nets [$net getName]] < 0} {
        lappend ::eco_nets [$net getName]
    }
}

proc eco_net {net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    return $net
}

proc eco_disconnect {inst_name pin_name} {
    set iterm [eco_pin $inst_name $pin_name]
    eco_touch [$iterm getNet]
    $iterm disconnect
}

proc eco_net_of {inst_name pin_name} {
    set net [[eco_pin $inst_name $pin_name] getNet]
    if {$net eq "NULL"} {
        error "eco: $inst_name/$pin_name is open"
    }
    return [$net getName]
}

# Moves every input on the net of one output pin to the net of another, which is made when that
# output is open. This is how a tie cell hands its loads to its partner.
proc eco_move_loads {from_inst from_pin to_inst to_pin} {
    set from [[eco_pin $from_inst $from_pin] getNet]
    set to_iterm [eco_pin $to_inst $to_pin]
    set to [$to_iterm getNet]
    if {$to eq "NULL"} {
        set to [eco_net ${to_inst}_$to_pin]
        $to_iterm connect $to
    }
    set moved 0
    foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $to
            incr moved
        }
    }
    if {!$moved} {
        error "eco: $from_inst/$from_pin drives no input"
    }
    eco_touch $from
    eco_touch $to
}

# A spare is free while its outputs feed nothing but scan inputs, since the spare flops stay on
# the scan chains.
proc eco_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI"} {
                return 0
            }
        }
    }
    return 1
}

# The nearest spare of a kind that is free. The spare cells are named
# spare_GROUP_KIND by the floorplan.
set ::eco_taken {}
proc eco_spare {kind near_inst} {
    set block [ord::get_db_block]
    set near [[$block findInst $near_inst] getLocation]
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_*_$kind $name] || [lsearch -exact $::eco_taken $name] >= 0} continue
        if {![eco_free $inst]} continue
        set location [$inst getLocation]
        set distance [expr {abs([lindex $location 0] - [lindex $near 0]) + abs([lindex $location 1] - [lindex $near 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $kind"
    }
    lappend ::eco_taken $best
    puts [format "eco: spare %s, %.2f um from %s" $best [expr {double($best_distance) / [[ord::get_db_tech] getDbUnitsPerMicron]}] $near_inst]
    return $best
}

proc eco_connect {inst_name pin_name net_name} {
    set iterm [eco_pin $inst_name $pin_name]
    set net [eco_net $net_name]
    eco_touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    eco_touch $net
}

# INCREMENTAL GLOBAL ROUTE
# The level's own global-route settings come first, so that the changed nets see the same
# layers and adjustments as the base.
foreach settings $::env(ECO_GLOBAL_ROUTE_TCL) {
    source $settings
}
global_route -start_incremental

# The tie cells, spare cells and their nets are dont_touch, which also bars a change of their
# connections. The flag is lifted for the edit lists and set again after them, also on each new
# net that a dont_touch cell drives.
set held_insts [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
set held_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
foreach object [concat $held_insts $held_nets] {
    $object setDoNotTouch 0
}

foreach edits $::env(ECO_EDITS) {
    puts "eco: edit list $edits"
    source $edits
}

foreach object [concat $held_insts $held_nets] {
    $object setDoNotTouch 1
}
foreach name $::eco_nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} {
            $net setDoNotTouch 1
        }
    }
}
if {![llength $::eco_nets]} {
    error "eco: the edit lists change no connection"
}

foreach name $::eco_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# DETAILED ROUTE
set hook $::env(ECO_PRE_DETAIL_ROUTE_TCL)
if {$hook ne ""} {
    source $hook
}
set start [clock seconds]
detailed_route -output_drc $::env(ECO_DRC) -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $start}] s"

# A marker left by the router stops the stage here, before any file is written. A report that
# holds text but no marker that can be read stops it too.
if {![file exists $::env(ECO_DRC)]} {
    error "eco: the router wrote no marker report"
}
set report [open $::env(ECO_DRC)]
set text [read $report]
close $report
set markers [regexp -all -line {^\s*violation type} $text]
if {$markers || [string trim $text] ne ""} {
    error "eco: [expr {$markers ? $markers : {unread}}] routing markers left, see $::env(ECO_DRC)"
}

# RESULT
set output [open $::env(ECO_NETS) w]
foreach name [lsort $::eco_nets] {
    set net [$block findNet $name]
    puts $output "$name [llength [$net getITerms]] pins"
}
close $output
puts "eco: [llength $::eco_nets] nets changed"
write_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
