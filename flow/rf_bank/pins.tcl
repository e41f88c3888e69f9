# Bank pins on the south edge, by lane pair

source $::env(COMMON_DIR)/pins.tcl

# Lane pair groups
# Each pair's mask, write and read bits stand together, pairs 0 to 3 west of the controls and 4 to 7 east, in
# the order of the SRAM row above them.
set groups {}
for {set pair 0} {$pair < 8} {incr pair} {
  set first [expr {64 * $pair}]
  set last [expr {64 * $pair + 63}]
  lappend groups [concat [pins_bits wr_mask [expr {2 * $pair}] [expr {2 * $pair + 1}]] \
    [pins_bits wr_data $first $last] [pins_bits rd_data $first $last]]
}

# Controls in the middle: write, read, clock and reset, status, test
set controls [concat wr_valid [pins_bits wr_row 0 7] [pins_bits wr_tag 0 2] wr_credit commit_valid [pins_bits commit_tag 0 2] \
  rd_valid [pins_bits rd_row 0 7] rd_hold \
  clk rst_n \
  ready inject_arm [pins_bits inject_pair 0 2] [pins_bits inject_bit0 0 6] [pins_bits inject_bit1 0 6] inject_double inject_done \
  count_clear [pins_bits single_count 0 15] [pins_bits double_count 0 15] [pins_bits write_age 0 3] \
  test_mode scan_en [pins_bits scan_in 0 11] [pins_bits scan_out 0 11]]
set groups [linsert $groups 4 $controls]

# Check that every signal port is placed once
set block [ord::get_db_block]
set placed [lsort [concat {*}$groups]]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
if {$placed ne [lsort $ports]} {
  utl::error FLW 922 "pins: the groups and the ports differ"
}

# Centre the groups on the free M5 tracks, with one free track between groups
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set free [pins_free_tracks M5 bottom [expr {[$die xMin] / double($units)}] [expr {[$die xMax] / double($units)}]]
set needed [expr {2 * [llength $placed] + 2 * [llength $groups]}]
set start [expr {([llength $free] - $needed) / 2}]
set position [expr {[lindex $free $start] / double($units)}]
set end [expr {[$die xMax] / double($units)}]
foreach names $groups {
  set last [pins_place_bus $names M5 bottom $position $end]
  puts [format "pins: %d pins from %.3f to %.3f um" [llength $names] $position $last]
  set position [expr {$last + 0.1}]
}
