# Damaged bank floorplan for the floorplan check

# Run from the project's root with BAD_SOURCE and BAD_ODB in the environment. The check must fail on the result
# with five kinds of finding: an SRAM mirrored, a pin on the north edge (which also breaks the write window),
# a write pin moved past the write window's limit, a cell in a pin channel and a broken chain.
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Mirror the check SRAM
set sram [$block findInst u_check_sram.u_ram]
$sram setPlacementStatus PLACED
$sram setOrient MY
puts "bad: [$sram getName] mirrored"

# Move the clock pin to the north edge
set die [$block getDieArea]
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$clock_pin getBoxes] 0]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
$clock_pin setPlacementStatus PLACED
odb::dbBox_create $clock_pin [[[ord::get_db] getTech] findLayer M5] [expr {[$die xMin] + 50 * $units}] \
  [expr {[$die yMax] - $height}] [expr {[$die xMin] + 50 * $units + 24}] [$die yMax]
puts "bad: clk moved to the north edge"

# Move the last data pin of the write window 60 um east, between the windows
set data_pin [lindex [[$block findBTerm {wr_data[511]}] getBPins] 0]
set box [lindex [$data_pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
odb::dbBox_destroy $box
$data_pin setPlacementStatus PLACED
odb::dbBox_create $data_pin $layer [expr {$left + 60 * $units}] $bottom [expr {$right + 60 * $units}] $top
puts "bad: wr_data\[511\] moved 60 um east"

# Drop a buffer into the first SRAM's pin channel
set first [$block findInst {g_data_sram\[0\].u_sram.u_ram}]
set sram_box [$first getBBox]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] bad_channel_buffer]
$buffer setLocation [expr {[$sram_box xMin] - 2 * $units}] [expr {[$sram_box yMin] + 10 * $units}]
$buffer setPlacementStatus PLACED
puts "bad: a buffer in the pin channel of [$first getName]"

# Cut scan chain 5 at its first flop, behind the port's buffers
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
set scan_input [first_scan_input [[$block findBTerm {scan_in[5]}] getNet]]
$scan_input disconnect
puts "bad: chain 5 cut at [[$scan_input getInst] getName]"

write_db $::env(BAD_ODB)
