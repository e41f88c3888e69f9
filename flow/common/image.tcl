# Layout picture of a level

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IMAGE_ODB) $::env(IMAGE_SDC)

# Show cells, macros, pins and the supply straps, without the rails and signal wires
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Show the signal wires where IMAGE_SIGNALS is set, for a routed level
if {[env_var_equals IMAGE_SIGNALS 1]} {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}

# Hide the layers that IMAGE_HIDE_LAYERS names, such as a top's mesh that covers its partitions
foreach layer [env_var_or_empty IMAGE_HIDE_LAYERS] {
  gui::set_display_controls "Layers/$layer" visible false
}
set area [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
