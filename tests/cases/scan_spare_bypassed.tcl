# Database with one spare flop taken off its chain, for scripts/check_scan_chains.tcl: the
# flop's predecessor drives its successor directly and the flop's SI is left open, so the
# chain stays whole and the check must name the flop as on no chain.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

set flop ""
foreach inst [$block getInsts] {
    if {[string match spare_*_flop [$inst getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
        set flop $inst
        break
    }
}
if {$flop eq ""} {
    error "no stitched spare flop in [$block getName]"
}

set before [[$flop findITerm SI] getNet]
set after [[$flop findITerm QN] getNet]
foreach iterm [$after getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $before
    }
}
foreach term [$after getBTerms] {
    $term disconnect
    $term connect $before
}
[$flop findITerm SI] disconnect
puts "bypassed [$flop getName]"
write_db $::env(BAD_DB)
