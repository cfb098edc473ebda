read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# a control pin on the north edge
set die [$block getDieArea]
set north [ord::dbu_to_microns [$die yMax]]
place_pin -pin_name rd_credit -layer M5 -location [list 100.008 [expr {$north - 0.12}]] -pin_size {0.024 0.24}

# the clock pin back on M4, below the trunk layers
set east [ord::dbu_to_microns [$die xMax]]
place_pin -pin_name clk -layer M4 -location [list [expr {$east - 0.12}] 1.02] -pin_size {0.24 0.024}

# the east SRAM of the first pair turned away from its register strip
set ram [$block findInst u_sram1.u_macro]
$ram setPlacementStatus PLACED
$ram setOrient MY
$ram setPlacementStatus FIRM

write_db $::env(BAD_DB)
