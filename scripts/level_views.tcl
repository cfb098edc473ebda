proc fail {text} {
    puts "FAIL: $text"
    exit 1
}

foreach name {STAGE_DB VIEW_DIR PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {![file exists $::env(STAGE_DB)]} {
    fail "no database $::env(STAGE_DB)"
}
file mkdir $::env(VIEW_DIR)
set estimate [expr {!([info exists ::env(NO_ESTIMATE)] && $::env(NO_ESTIMATE))}]

# LIBRARIES
if {$estimate} {
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    foreach vt {LVT SLVT RVT} {
        foreach path [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
            read_liberty $path
        }
    }
    read_liberty $lib_dir/fakeram_256x128.lib
    read_liberty $lib_dir/fakeram_256x64.lib
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# NETLIST
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEW_DIR)/netlist.v

# PLACEMENT ESTIMATE
if {$estimate} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(VIEW_DIR)/estimate.spef
}

# CLOCK TREE
# Each flop, SRAM or block clock pin reached from clk is counted by whether a buffer or
# inverter stands between it and the port. Clock gates alone do not make a tree.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no clk port"
}
set queue [list [list [$port getNet] 0]]
set direct 0
set buffered 0
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth

    # A spare clock gate has its output open until an ECO connects it.
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set inputs 0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} { incr inputs }
            if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
        }
        if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend queue [list [output_net $inst] $depth]
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            if {$depth} { incr buffered } else { incr direct }
        } elseif {![$master isBlock] && $inputs == 1 && $outputs == 1} {
            lappend queue [list [output_net $inst] [expr {$depth + 1}]]
        }
    }
}
set channel [open $::env(VIEW_DIR)/clock_tree.txt w]
puts $channel "$buffered $direct"
close $channel
puts "[$block getName]: clk reaches $buffered clock pins through buffers and $direct without"
exit 0
