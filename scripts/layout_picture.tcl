# Reads a DEF with its LEFs and saves a picture of the layout.
# PICTURE_LEFS, PICTURE_DEF, PICTURE_PNG and PICTURE_WIDTH come from the environment.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
