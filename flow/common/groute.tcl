# Global route of a placed level, with its congestion map

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# Route, keeping the result even where it overflows, so that the map shows where
set congestion $::env(REPORTS_DIR)/groute_congestion.rpt
file delete $congestion
global_route -congestion_iterations 30 -congestion_report_file $congestion -allow_congestion -verbose

# Time on the global routes, clock gates early as after placement
source $::env(COMMON_DIR)/clock_gates.tcl
clock_gates_early_latency $::env(CLOCK_GATE_EARLY_PS)
estimate_parasitics -global_routing
set summary [open $::env(GROUTE_SUMMARY) w]
set markers 0
if {[file exists $congestion]} {
  set channel [open $congestion]
  set markers [regexp -all {violation} [read $channel]]
  close $channel
}
puts $summary "congestion markers: $markers"

proc groute_timing {summary label} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
  puts $summary [format "setup at slow on global routes %s: worst slack %.1f ps, TNS %.1f ps" $label $setup $total]
  puts $summary "worst setup endpoints (slack ps, start, end):"
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts $summary [format "  %7.1f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
groute_timing $summary "before repair"

# Repair on the global routes, as the routing stage will, and route what changed
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
groute_timing $summary "after repair"
close $summary
write_db $::env(GROUTE_ODB)

# Draw the routing congestion over the placement
# The heat map reads the router's data, so the picture is taken in this session, with the GUI opened on it.
proc congestion_image {file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  set area [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
    [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
  save_image -area $area -width 1200 $file
}
if {[info exists ::env(GROUTE_IMAGE)]} {
  gui::show "congestion_image $::env(GROUTE_IMAGE)" false
}
