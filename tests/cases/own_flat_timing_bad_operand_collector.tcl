# Collector with a slow read command for the flat timing check

# Run from the project's root with BAD_SOURCE and BAD_ODB in the environment. Twenty hold buffers are put in series
# before the rd_valid[0] port, so the read command to bank 0 misses setup at the slow corner in flat timing.
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set port [$block findBTerm {rd_valid[0]}]
set net [$port getNet]
set box [[lindex [$port getBPins] 0] getBBox]

# Chain the buffers between the port's net and the port
set input $net
for {set index 0} {$index < 20} {incr index} {
  set buffer [odb::dbInst_create $block $master bad_slow_$index]
  $buffer setLocation [$box xMin] [expr {[$box yMin] - 2000}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set input [odb::dbNet_create $block bad_slow_net_$index]
  [$buffer findITerm Y] connect $input
}
$port disconnect
$port connect $input
puts "bad: 20 hold buffers before rd_valid\[0\]"

write_db $::env(BAD_ODB)
