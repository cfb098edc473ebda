read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# Scan outputs are added by the flow and have no counterpart in the RTL.
foreach term [$block getBTerms] {
    regsub {\[\d+\]$} [$term getName] {} bus
    if {$bus in $::env(REMOVED_PORTS)} {
        odb::dbBTerm_destroy $term
    }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
