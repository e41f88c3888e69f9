# Damaged collector pin plan for the floorplan check

# Run from the project's root with BAD_SOURCE and BAD_ODB in the environment. The check must fail its pin test
# on the result: a dispatch pin of the south-east moved to the north edge, and a bank 3 read pin moved to the
# east edge among the dispatch pins.
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]

# Move a pin to a new box on an edge
proc move_pin {name layer_name x0 y0 x1 y1} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  foreach box [$bpin getBoxes] {
    odb::dbBox_destroy $box
  }
  $bpin setPlacementStatus PLACED
  odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer_name] $x0 $y0 $x1 $y1
  puts "bad: $name moved to $layer_name at ([expr {$x0 / double($units)}], [expr {$y0 / double($units)}])"
}

# Put dsp_data[0] on the north edge
set x [expr {[$die xMin] + 110 * $units}]
move_pin {dsp_data[0]} M5 $x [expr {[$die yMax] - 100}] [expr {$x + 24}] [$die yMax]

# Put rd_data[2047] on the east edge
set y [expr {[$die yMin] + 30 * $units + 12}]
move_pin {rd_data[2047]} M4 [expr {[$die xMax] - 100}] $y [$die xMax] [expr {$y + 24}]

write_db $::env(BAD_ODB)
