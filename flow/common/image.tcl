# Layout picture of a level

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IMAGE_ODB) $::env(IMAGE_SDC)

# Show cells, macros, pins and the supply straps, without signal wires
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
