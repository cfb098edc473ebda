# SUPPLY PINS
# The rails run to the die edge, since the core fills the die, and their ends come out as
# supply pins too. Only shapes on SUPPLY_PIN_LAYER stay pins: M6 straps in a bank, where the
# top's via stacks land, and M9 straps at the top, where the chip's bumps feed them.

set block [ord::get_db_block]
set pin_layer [[ord::get_db_tech] findLayer $::env(SUPPLY_PIN_LAYER)]

foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        set kept [lmap box [$pin getBoxes] {expr {[$box getTechLayer] eq $pin_layer ? $box : [continue]}}]
        if {[llength $kept] == [llength [$pin getBoxes]]} continue
        set shapes [lmap box $kept {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $term]
        foreach shape $shapes {
            odb::dbBox_create $pin $pin_layer {*}$shape
        }
        $pin setPlacementStatus FIRM
    }
}
