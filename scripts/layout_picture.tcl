# Reads a DEF with its LEFs and saves a picture of the layout, with signal routing hidden.
# PICTURE_LEFS, PICTURE_DEF, PICTURE_PNG and PICTURE_WIDTH come from the environment.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Clock true} \
    $::env(PICTURE_PNG)
