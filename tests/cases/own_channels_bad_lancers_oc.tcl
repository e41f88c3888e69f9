# Top with a widened channel for the channel check

# Run from the project's root with BAD_SOURCE and BAD_ODB in the environment. The collector moves up by 8 um, so it
# overlaps bank 0 and its channel to bank 2 widens to about 14 um. The check must fail on both.
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set collector [$block findInst u_collector]
lassign [$collector getLocation] x y
$collector setPlacementStatus PLACED
$collector setLocation $x [expr {$y + 8 * [$block getDbUnitsPerMicron]}]
puts "bad: u_collector moved up by 8 um"

write_db $::env(BAD_ODB)
