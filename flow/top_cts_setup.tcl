source $::env(PRODUCT_PADDING_TCL)

# SRAM CLOCKS
# The tree builder would put the SRAMs on a tree of their own with the banks, clocked well
# before the registers around them. Their clock pins are taken off the clock net here and
# joined to the register tree once it is built (flow/top_clock_tree.tcl).
set ::top_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    set port [lindex [[$pin getNet] getBTerms] 0]
    if {$port eq ""} {
        error "[$inst getName]/clk is not on a clock port"
    }
    lappend ::top_sram_clocks [list [$inst getName] [$port getName]]
    $pin disconnect
}
puts "clock tree: [llength $::top_sram_clocks] SRAM clock pins held back"
