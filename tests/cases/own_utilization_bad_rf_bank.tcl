# Crowded bank for the utilization check

# Run from the project's root with BAD_SOURCE and BAD_ODB in the environment. Buffers worth 5% of the core's area
# are added on the core's origin, so the bank's utilization leaves its target's band of 2 points.
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set goal [expr {0.05 * [$core dx] * double([$core dy])}]

set added 0
set area 0.0
while {$area < $goal} {
  set buffer [odb::dbInst_create $block $master bad_crowd_$added]
  $buffer setLocation [$core xMin] [$core yMin]
  $buffer setPlacementStatus PLACED
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  incr added
}
puts "bad: $added buffers added"

write_db $::env(BAD_ODB)
