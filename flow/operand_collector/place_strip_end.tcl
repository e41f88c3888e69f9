# Remove the crossing strip's blockage after global placement (place_strip.tcl), and report the strip's fill
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set removed 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr removed
}
if {$removed != 1} {
  utl::error FLW 960 "place strip: expected one blockage, found $removed"
}
lassign $::env(COLLECTOR_STRIP) x_min x_max density
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  if {$x >= $x_min && $x < $x_max} {
    set area [expr {$area + double([$box getDX]) * [$box getDY] / $units / $units}]
  }
}
set strip_area [expr {($x_max - $x_min) * [$core dy] / double($units)}]
puts [format "place strip: cells fill %.1f%% of the strip after global placement" [expr {100.0 * $area / $strip_area}]]

# Free the dispatch controls' flops that place_controls.tcl held beside their pins, so that legalization and
# repair may still move and size them
if {![info exists ::collector_control_flops] || [llength $::collector_control_flops] != 8} {
  utl::error FLW 964 "place strip: the eight dispatch control flops were not held"
}
foreach inst $::collector_control_flops {
  $inst setPlacementStatus PLACED
}
puts "place strip: [llength $::collector_control_flops] dispatch control flops freed"
