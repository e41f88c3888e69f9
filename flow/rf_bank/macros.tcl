# Bank SRAM row along the north edge

# Order the SRAMs by lane pair, with the check SRAM in the middle
# Every decoder reads its check byte from the check SRAM, so the middle keeps the farthest pair closest.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set slots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {g_data_sram\\?\[([0-9]+)\\?\]} $name -> pair]} {
    lappend slots [list [expr {$pair < 4 ? $pair : $pair + 1}] $inst]
  } elseif {[string match *u_check_sram* $name]} {
    lappend slots [list 4 $inst]
  } else {
    utl::error FLW 911 "macros: $name is neither a data nor the check SRAM"
  }
}
if {[llength $slots] != 9} {
  utl::error FLW 912 "macros: [llength $slots] SRAMs found, 9 expected"
}

# Stand each SRAM east of its pin channel, its top at the core's top, mirrored
# The clock, enable and address pins are at the top of the SRAM's west edge. Mirrored, they face the logic
# strip, so the clock branch is 4 um long instead of a 45 um climb that the global router took around the
# SRAM on M2 and M3 (91 ps of wire at the fast corner, in rf_bank-12), and the read address climbs no channel.
# Each channel is at least the set width on the 54 nm site grid. Mirrored, the pins lie on the M4 tracks
# (48 nm pitch, 12 nm offset) when the bottom is 24 nm off that grid.
set core [$block getCoreArea]
set channel $::env(SRAM_PIN_CHANNEL)
set track 0.048
set x [expr {[$core xMin] / double($units)}]
foreach slot [lsort -integer -index 0 $slots] {
  lassign $slot index inst
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($units)}]
  set height [expr {[$master getHeight] / double($units)}]
  set x [expr {ceil(($x + $channel) / 0.054 - 1e-6) * 0.054}]
  set y [expr {floor(([$core yMax] / double($units) - $height - $track / 2) / $track) * $track + $track / 2}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX -exact
  $inst setPlacementStatus FIRM
  puts "macros: [$inst getName] at slot $index, ($x, $y)"
  set x [expr {$x + $width}]
}
