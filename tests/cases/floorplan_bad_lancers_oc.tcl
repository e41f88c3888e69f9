# Damaged top floorplan for the top's check

# Run from the project's root with BAD_SOURCE and BAD_ODB in the environment. The check must fail on the result
# with these findings: bank 1 unmirrored, the monitor 1 um east of its spot and off its keep-out, a buffer in its
# halo, the collector 8 um up (a 14 um channel), a supply pin on M8 and the top's chain on bit 70 cut.
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Unmirror bank 1
set bank [$block findInst u_bank1]
$bank setPlacementStatus PLACED
$bank setOrient R0
puts "bad: u_bank1 in R0"

# Move the monitor 1 um east, away from its keep-out
set monitor [$block findInst u_monitor]
lassign [$monitor getLocation] x y
$monitor setPlacementStatus PLACED
$monitor setLocation [expr {$x + $units}] $y
puts "bad: u_monitor moved 1 um east"

# Drop a buffer into the monitor's halo
set body [$monitor getBBox]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] bad_halo_buffer]
$buffer setLocation [expr {[$body xMin] + 2 * $units}] [expr {[$body yMax] + 1 * $units}]
$buffer setPlacementStatus PLACED
puts "bad: a buffer in the monitor's halo"

# Move the collector up by 8 um
set collector [$block findInst u_collector]
lassign [$collector getLocation] x y
$collector setPlacementStatus PLACED
$collector setLocation $x [expr {$y + 8 * $units}]
puts "bad: u_collector moved up by 8 um"

# Add a VDD pin shape on M8
set bpin [lindex [[$block findBTerm VDD] getBPins] 0]
set die [$block getDieArea]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M8] [$die xMin] [$die yMin] [expr {[$die xMin] + 2 * $units}] \
  [expr {[$die yMin] + 2 * $units}]
puts "bad: a VDD pin shape on M8"

# Cut the chain on bit 70 at its first flop, behind the port's buffers
proc first_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [first_scan_input [$output getNet]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}
set scan_input [first_scan_input [[$block findBTerm {scan_in[70]}] getNet]]
$scan_input disconnect
puts "bad: chain 70 cut at [[$scan_input getInst] getName]"

write_db $::env(BAD_ODB)
