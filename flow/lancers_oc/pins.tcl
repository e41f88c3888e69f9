# Top level pin placement
source $::env(COMMON_DIR)/pins.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Load return on the north edge over bank 0
# Each staging SRAM's lane pair comes down over its own column, and the handshake and beat fields come down
# west of the first SRAM, where the input register's control logic sits.
set columns {}
foreach sram [instances_of fakeregfile_64x64] {
  if {![regexp {g_sram\\?\[([0-9]+)\\?\]} [$sram getName] -> pair]} {
    utl::error FLW 911 "pins: cannot tell the lane pair of [$sram getName]"
  }
  lappend columns [list $pair [microns [[$sram getBBox] xMin]] [microns [[$sram getBBox] xMax]]]
}
set columns [lsort -integer -index 0 $columns]
foreach column $columns {
  lassign $column pair left right
  set names [concat [pins_bits lr_data [expr {64 * $pair}] [expr {64 * $pair + 63}]] \
    [pins_bits lr_mask [expr {2 * $pair}] [expr {2 * $pair + 1}]]]
  pins_place_bus $names M7 top [expr {$left - 5.0}] $right
}
set first_column [lindex [lsort -real -index 1 $columns] 0]
set control [concat lr_valid lr_ready [pins_bits lr_tag 0 2] [pins_bits lr_half_row 0 2]]
pins_place_bus $control M7 top [expr {[lindex $first_column 1] - 12.0}] [expr {[lindex $first_column 1] - 5.0}]

# Dispatch on the south edge over bank 3
# The collector's dispatch pins leave its south edge east of the banks' read pins, its east edge and the east
# end of its north edge. The die's pins take them in that order from west to east, spread evenly over the free
# M7 tracks from just west of the collector's first south pin to one um short of the die's south-east corner.
# The bus then drops straight down over bank 3, the east edge's bits after turning east in the band, and a bit
# from the east edge that leaves lower turns down further west, so no two cross. Over bank 3 the pins are
# reached only from M7, and some stand on neighbouring tracks.
set collector [lindex [instances_of operand_collector] 0]
set collector_box [$collector getBBox]
set south {}
set east {}
set north {}
foreach term [$collector getITerms] {
  set name [[$term getMTerm] getName]
  if {![string match dsp_* $name]} continue
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y < [$collector_box yMin] + $units} {
    lappend south [list $name $x]
  } elseif {$x > [$collector_box xMax] - $units} {
    lappend east [list $name $y]
  } else {
    lappend north [list $name $x]
  }
}
set south [lsort -integer -index 1 $south]
set names [concat \
  [lmap entry $south {lindex $entry 0}] \
  [lmap entry [lsort -integer -index 1 $east] {lindex $entry 0}] \
  [lmap entry [lsort -integer -decreasing -index 1 $north] {lindex $entry 0}]]
if {[llength $names] == 0} {
  utl::error FLW 912 "pins: the collector has no dispatch pins"
}
set die [$block getDieArea]
set first_x [expr {[llength $south] > 0 ? [microns [lindex $south 0 1]] - 4.0 : [microns [$collector_box xMax]]}]
set free [pins_free_tracks M7 bottom $first_x [expr {[microns [$die xMax]] - 1.0}]]
set count [llength $names]
if {[llength $free] < $count} {
  utl::error FLW 913 "pins: $count dispatch pins need as many free M7 tracks on the south edge from $first_x um, and [llength $free] are free"
}
set layer [[ord::get_db_tech] findLayer M7]
set width [microns [$layer getWidth]]
set depth [expr {max(2 * $width, ceil([$layer getArea] / $width / 0.004) * 0.004 + 0.008)}]
set step [expr {$count > 1 ? double([llength $free] - 1) / ($count - 1) : 0.0}]
for {set index 0} {$index < $count} {incr index} {
  set track [microns [lindex $free [expr {int(round($index * $step))}]]]
  place_pin -pin_name [lindex $names $index] -layer M7 -location [list $track [expr {$depth / 2}]] \
    -pin_size [list $width $depth]
}
puts [format "pins: %d dispatch pins on M7 from %.3f to %.3f um, %.2f tracks apart" $count \
  [microns [lindex $free 0]] [microns [lindex $free end]] $step]

# Alarm on the east edge, at the band
set band_bottom [microns [$collector_box yMin]]
set band_top [microns [$collector_box yMax]]
set_io_pin_constraint -pin_names alarm -region right:$band_bottom-$band_top

# Issue, release, AHB, clocks, resets and test on the west edge, across the band and its channels
set west [get_ports {ld_* op_* sb_* h* clk rst_n test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $west -region left:[expr {$band_bottom - 5.0}]-[expr {$band_top + 5.0}]
