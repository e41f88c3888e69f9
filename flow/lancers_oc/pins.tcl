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
# Each bit leaves in the order of the collector's own dispatch pins, so that the bus runs straight down.
set collector [lindex [instances_of operand_collector] 0]
set ordered {}
foreach term [$collector getITerms] {
  set name [[$term getMTerm] getName]
  if {![string match dsp_* $name]} continue
  set box [$term getBBox]
  lappend ordered [list $name [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set names [lmap entry [lsort -integer -index 1 $ordered] {lindex $entry 0}]
set die [$block getDieArea]
pins_place_bus $names M7 bottom [microns [[$collector getBBox] xMin]] [microns [$die xMax]]

# Alarm on the east edge, at the band
set collector_box [$collector getBBox]
set band_bottom [microns [$collector_box yMin]]
set band_top [microns [$collector_box yMax]]
set_io_pin_constraint -pin_names alarm -region right:$band_bottom-$band_top

# Issue, release, AHB, clocks, resets and test on the west edge, across the band and its channels
set west [get_ports {ld_* op_* sb_* h* clk rst_n test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $west -region left:[expr {$band_bottom - 5.0}]-[expr {$band_top + 5.0}]
