# Bank pins on the south edge, write window at the west end, read window at the east end

source $::env(COMMON_DIR)/pins.tcl

# Read window
# The collector's read pins face the bank's east corner, so the whole read port stands there in the
# collector's order, and its wires drop straight into the channel. rd_hold goes with it, because the
# collector's arbiters use it in the cycle it arrives.
set read_pins [concat rd_valid rd_hold [pins_bits rd_row 0 7] [pins_bits rd_data 0 511]]

# Write and control window, by lane pair in SRAM order with the controls at its east end
# The window stands at the bank's west end, the outer half in every orientation, so that no write pin of a
# mirrored bank stands over the collector. The controls, clock and reset face the bank's middle, which keeps
# the clock's trunk short to the read registers at the east end.
set pairs {}
for {set pair 0} {$pair < 8} {incr pair} {
  lappend pairs [concat [pins_bits wr_mask [expr {2 * $pair}] [expr {2 * $pair + 1}]] \
    [pins_bits wr_data [expr {64 * $pair}] [expr {64 * $pair + 63}]]]
}
set controls [concat wr_valid [pins_bits wr_row 0 7] [pins_bits wr_tag 0 2] wr_credit commit_valid [pins_bits commit_tag 0 2] \
  ready inject_arm [pins_bits inject_pair 0 2] [pins_bits inject_bit0 0 6] [pins_bits inject_bit1 0 6] inject_double inject_renew inject_done \
  rst_n clk test_mode scan_en \
  count_clear [pins_bits single_count 0 15] [pins_bits double_count 0 15] single_hit double_hit [pins_bits write_age 0 3] \
  [pins_bits scan_in 0 11] [pins_bits scan_out 0 11]]
set write_pins [concat {*}$pairs $controls]

# Check that every signal port is placed once
set block [ord::get_db_block]
set placed [lsort [concat $read_pins $write_pins]]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
if {$placed ne [lsort $ports]} {
  utl::error FLW 922 "pins: the windows and the ports differ"
}

# Find the windows' first tracks
# Every pin takes every second free track. The write window's first pin takes the first free track at least
# 1 um from the west edge, and the read window's last pin the last free track at least 1 um from the east edge.
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west [expr {[$die xMin] / double($units)}]
set east [expr {[$die xMax] / double($units)}]
set free [pins_free_tracks M5 bottom [expr {$west + 1.0}] [expr {$east - 1.0}]]
set write_first 0
set write_last [expr {2 * ([llength $write_pins] - 1)}]
set read_last [expr {[llength $free] - 1}]
set read_first [expr {$read_last - 2 * ([llength $read_pins] - 1)}]
if {$read_first <= $write_last} {
  utl::error FLW 923 "pins: [llength $free] free M5 tracks on the south edge are too few for both windows"
}

# Place both windows
foreach names [list $write_pins $read_pins] first [list $write_first $read_first] {
  set position [expr {[lindex $free $first] / double($units)}]
  pins_place_bus $names M5 bottom $position $east
  set last [expr {[lindex $free [expr {$first + 2 * ([llength $names] - 1)}]] / double($units)}]
  puts [format "pins: %d pins from %.3f to %.3f um" [llength $names] $position $last]
}
