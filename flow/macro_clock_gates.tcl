# SRAM CLOCK GATES
# Each SRAM's clock gate stands beside the macro's clock pin and drives it alone. The tree
# builder still puts a root buffer on that net, placed where the macro leaves no row, so the
# buffer is taken out again and the gate drives the pin. The x1 gate of the RTL gave that pin
# 380 ps of slew and a clock 110 ps behind the registers at SS, and an x5 gate arrives with them.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
set macros [lmap inst [$block getInsts] {expr {[string match fakeram* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set removed 0
foreach inst $macros {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
        $driver swapMaster $gate_master
        continue
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [llength [$net getITerms]] != 2} {
        error "[$inst getName]/clk is driven by [$driver getName], not by a clock gate or one buffer"
    }
    set gate_net [$input getNet]
    set gate [[$gate_net getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [llength [$gate_net getITerms]] != 2} {
        error "[$inst getName]/clk: [$driver getName] is not the only load of a clock gate"
    }
    $pin disconnect
    $input disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $pin connect $gate_net
    $gate swapMaster $gate_master
    incr removed
}
puts "SRAM clock gates: $removed tree buffers taken off their macro clock pins"
