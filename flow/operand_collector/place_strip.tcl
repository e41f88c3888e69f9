# Collector crossing strip: thin the cells there during global placement
# Every operand bit crosses the vertical line at the east end of the read windows on its way to the dispatch
# register, and the crossbars of banks 1 and 3, whose bits enter mirrored at that end, cross it westward. The
# nets across that line peak there (2,562 on run operand_collector-14), and the global route overflowed on M2,
# M4 and M6 in the strip around it (159), with the cells there at the die's average density taking the M2
# tracks for their own pins. A partial placement blockage keeps global placement to a lower density in the
# strip; it is removed again once global placement is done (place_strip_end.tcl), so that legalization and
# later repair may still use the strip.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(COLLECTOR_STRIP) x_min x_max density
set blockage [odb::dbBlockage_create $block [expr {round($x_min * $units)}] [$core yMin] \
  [expr {round($x_max * $units)}] [$core yMax]]
$blockage setMaxDensity $density
puts "place strip: x $x_min to $x_max um held to $density% during global placement"
