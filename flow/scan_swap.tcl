# SCAN SWAP
# Each plain flop becomes the scan flop of the same size and flavour, under the same name.
# The masters differ in pins, so the instance is rebuilt rather than given a new master.
# SE goes to scan_en here and SI is wired when the chains are stitched after placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_term [$block findBTerm scan_en]
if {$scan_term eq "NULL" || [$scan_term getNet] eq "NULL"} {
    error "scan_en port missing or unconnected"
}
set scan_net [$scan_term getNet]

# clock gates must hold their test enable on scan_en
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SE]
        if {[$enable getNet] ne $scan_net} {
            error "clock gate [$inst getName] has SE off scan_en"
        }
    }
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size flavour]} {
        continue
    }
    set name [$inst getName]
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "no scan twin for [$master getName]"
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_net
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left} {
    error "$left flops have no scan twin"
}
puts "scan swap: $swapped flops"
