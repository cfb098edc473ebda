# SCAN STITCH
# Chains are cut by clock domain and place, after the first global placement. SCAN_CHAINS
# lists {clock first_port last_port} for each domain, SCAN_MAX_FLOPS the longest chain.
# SDFH has only QN, so every chain inverts from flop to flop.

set block [ord::get_db_block]

# The flow sources hooks inside a procedure, so the cache lives in the global namespace.
proc clock_source {net} {
    if {[info exists ::scan_clock_of_net($net)]} {
        return $::scan_clock_of_net($net)
    }
    set source ""
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            set source [$term getName]
        }
    }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set inputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    lappend inputs $pin
                }
            }
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set inputs [list [$inst findITerm CLK]]
            }
            if {[llength $inputs] != 1} {
                error "clock of [$net getName] passes [$inst getName], which is no buffer or clock gate"
            }
            set source [clock_source [[lindex $inputs 0] getNet]]
        }
    }
    if {$source eq ""} {
        error "no clock port drives [$net getName]"
    }
    set ::scan_clock_of_net($net) $source
    return $source
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# The scan output is tied low in the RTL, through buffers at most: its tie cell goes, and
# every reader of the tie net reads the chain's last QN instead.
proc drive_output {name net} {
    set tie_net [port_net $name]
    while 1 {
        set driver ""
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "scan output $name has no driver"
        }
        if {[string match TIE* [[$driver getMaster] getName]]} break
        set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[llength $inputs] != 1} {
            error "scan output $name is driven by [$driver getName], not by a tie cell"
        }
        set tie_net [[lindex $inputs 0] getNet]
    }
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    foreach term [$tie_net getBTerms] {
        $term disconnect
        $term connect $net
    }
    set others [lmap iterm [$tie_net getITerms] {expr {[$iterm getInst] ne $driver ? $iterm : [continue]}}]
    if {![llength $others]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie_net
    }
}

# FLOPS BY DOMAIN
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "[$inst getName] is already stitched"
    }
    dict lappend flops [clock_source [[$inst findITerm CLK] getNet]] $inst
}

set max_flops $::env(SCAN_MAX_FLOPS)
foreach chain_set $::env(SCAN_CHAINS) {
    lassign $chain_set clock first last
    if {![dict exists $flops $clock]} {
        error "no scan flops on $clock"
    }
    set members [dict get $flops $clock]
    dict unset flops $clock
    set count [expr {$last - $first + 1}]
    set length [expr {int(ceil(double([llength $members]) / $count))}]
    # Too few chain ports is a fault of the floorplan, which its check reports; the chains
    # are still built, so the flow goes on to show the rest.
    if {$length > $max_flops} {
        puts "WARNING scan: $clock has [llength $members] flops for [expr {$last - $first + 1}] chains, $length a chain, over $max_flops"
    }

    # Stripes by x, then a walk by y inside each stripe.
    set placed [lmap inst $members {list $inst {*}[centre $inst]}]
    set placed [lsort -integer -index 1 $placed]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set start [expr {($chain - $first) * $length}]
        set stripe [lrange $placed $start [expr {$start + $length - 1}]]
        set stripe [lmap entry [lsort -integer -index 2 $stripe] {lindex $entry 0}]
        if {![llength $stripe]} {
            error "$clock: chain $chain is empty"
        }

        # A chain must not end on the first stage of a synchronizer, nor on a spare flop, whose
        # QN would then drive the scan output alone with no buffer before the port.
        set end [expr {[llength $stripe] - 1}]
        while {$end >= 0 && ([regexp {sync\.stage\\?\[0\\?\]} [[lindex $stripe $end] getName]] ||
                [string match spare_* [[lindex $stripe $end] getName]])} {
            incr end -1
        }
        if {$end < 0} {
            error "$clock: chain $chain holds only synchronizer stages and spare flops"
        }
        set stripe [concat [lreplace $stripe $end $end] [list [lindex $stripe $end]]]

        set previous [port_net "scan_in\[$chain\]"]
        foreach inst $stripe {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm QN] connect $previous
            }
        }
        drive_output "scan_out\[$chain\]" $previous
        puts "scan chain $chain: $clock, [llength $stripe] flops"
    }
}
if {[dict size $flops]} {
    error "scan flops on clocks without chains: [dict keys $flops]"
}
