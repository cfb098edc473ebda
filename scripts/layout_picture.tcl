# Reads a DEF with its LEFs and saves a picture of the die, with signal and supply routing hidden,
# the clock routing shown, and the spare cells (instances spare_*) highlighted in yellow.
# PICTURE_LEFS, PICTURE_DEF, PICTURE_PNG and PICTURE_WIDTH (pixels) come from the environment.
# It runs in the GUI's session on an offscreen display, since highlighting needs the GUI.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set spares [select -type Inst -name "spare_*" -highlight 1]
puts "picture: $spares spare cells highlighted"
if {$spares == 0} {
    puts "picture: no spare cell found"
    exit 1
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
              [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set resolution [expr {([$die xMax] - [$die xMin]) / $dbu / $::env(PICTURE_WIDTH)}]
gui::fit
save_image -area $area -resolution $resolution \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Clock true} \
    $::env(PICTURE_PNG)
exit
