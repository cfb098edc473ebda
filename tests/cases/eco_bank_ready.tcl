# Edit list of the bank rehearsal (tests/cases/eco_bank_ready_rtl.patch). A spare flop takes the
# internal reset and gives reset_late inverted on QN. One spare AO22 a stream ANDs it into the D
# input of the stream's ready register, with the AO22's other term left on its tie.
set block [ord::get_db_block]
set ready {u_read.g_stream[0].u_stream.ready$_SDFF_PP0_ u_read.g_stream[1].u_stream.ready$_SDFF_PP0_}

# INTERNAL RESET
# The reset register has only QN, and the inverter on it drives the true reset.
set reset_net ""
foreach iterm [[$block findNet [eco_net_of {reset$_DFF_P_} QN]] getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
        set reset_net [[[[$iterm getInst] getFirstOutput] getNet] getName]
    }
}
if {$reset_net eq ""} {
    error "eco: no inverter on the reset register"
}

# RESET_LATE FLOP
set flop [eco_spare flop [lindex $ready 0]]
eco_connect $flop D $reset_net
if {[[eco_pin $flop QN] getNet] eq "NULL"} {
    eco_connect $flop QN ${flop}_QN
}
set late_n [eco_net_of $flop QN]

# READY TERMS
foreach register $ready {
    set mux [eco_spare mux $register]
    set next [eco_net_of $register D]
    eco_connect $mux A1 $next
    eco_connect $mux A2 $late_n
    eco_connect $mux Y ${mux}_Y
    eco_connect $register D ${mux}_Y
}
