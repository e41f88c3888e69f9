# Collector pins by bus and edge

source $::env(COMMON_DIR)/pins.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($units)}]
set height [expr {[$die dy] / double($units)}]
set corner 1.0

# Place groups one after another from a position, with four free tracks between groups
proc collector_place_groups {groups layer edge from to} {
  set position $from
  foreach names $groups {
    set last [pins_place_bus $names $layer $edge $position $to]
    puts [format "pins: %d pins on %s %s from %.3f to %.3f um" [llength $names] $layer $edge $position $last]
    set position [expr {$last + 0.15}]
  }
  return $position
}

# Read windows
# Each window lies under its bank's own read window, whose pins run in the bank's own order. Banks 1 and 3 are
# mirrored at the top, so their windows run in reverse.
proc collector_window {bank} {
  set names [list "rd_valid\[$bank\]" "rd_hold\[$bank\]"]
  lappend names {*}[pins_bits rd_row [expr {8 * $bank}] [expr {8 * $bank + 7}]]
  lappend names {*}[pins_bits rd_data [expr {512 * $bank}] [expr {512 * $bank + 511}]]
  if {$bank % 2 == 1} {
    set names [lreverse $names]
  }
  return $names
}

# North: banks 0 and 1 from the west corner
collector_place_groups [list [collector_window 0] [collector_window 1]] M5 top $corner [expr {$width - $corner}]

# South: banks 2 and 3 from the west corner
set south_end [collector_place_groups [list [collector_window 2] [collector_window 3]] M5 bottom $corner [expr {$width - $corner}]]

# Dispatch order
# Lane pair k of the three slots leaves together, bit by bit (dsp_data[j], [512 + j], [1024 + j]), so that each
# bit's slot registers, multiplexer and dispatch register stay beside the bank ports of that bit. Lane pairs
# follow the edges from the south-east round to the east in the order 0 to 7, the order of their bank 1 and 3
# ports from east to west, and the dispatch controls sit in the middle of the bus.
set dispatch {}
for {set pair 0} {$pair < 8} {incr pair} {
  for {set bit [expr {64 * $pair}]} {$bit < 64 * $pair + 64} {incr bit} {
    foreach slot {0 1 2} {
      lappend dispatch "dsp_data\[[expr {512 * $slot + $bit}]\]"
    }
  }
  if {$pair == 3} {
    lappend dispatch dsp_valid dsp_half {*}[pins_bits dsp_id 0 5]
  }
}

# South-east: from the end of bank 3's window to the east corner
set free [pins_free_tracks M5 bottom $south_end [expr {$width - $corner}]]
set count [expr {[llength $free] / 2}]
set names [lrange $dispatch 0 [expr {$count - 1}]]
set dispatch [lrange $dispatch $count end]
set last [pins_place_bus $names M5 bottom $south_end [expr {$width - $corner}]]
puts [format "pins: %d dispatch pins on M5 bottom from %.3f to %.3f um" [llength $names] $south_end $last]

# East: the rest on M4 and M6 together, spread evenly over the edge from the south corner
# Each layer offers every second free track, and the two layers' tracks are merged by height, so that a bit's
# neighbours stay near it on either layer. The east edge has more tracks than the bus needs, so the pins are
# spread over all of it, which thins out the dispatch registers in the south-east corner.
set layer_tracks {}
foreach layer_name {M4 M6} {
  set index 0
  foreach track [pins_free_tracks $layer_name right $corner [expr {$height - $corner}]] {
    if {$index % 2 == 0} {
      lappend layer_tracks [list $track $layer_name]
    }
    incr index
  }
}
set layer_tracks [lsort -integer -index 0 $layer_tracks]
set count [llength $dispatch]
if {$count > [llength $layer_tracks]} {
  utl::error FLW 925 "pins: $count dispatch pins do not fit on the east edge's [llength $layer_tracks] tracks"
}
set placed {M4 0 M6 0}
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $layer_tracks [expr {$index * [llength $layer_tracks] / $count}]] track layer_name
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set layer_width [expr {[$layer getWidth] / double($units)}]
  set depth [expr {max(2 * $layer_width, ceil([$layer getArea] / $layer_width / 0.004) * 0.004 + 0.008)}]
  set location [list [expr {$width - $depth / 2}] [expr {$track / double($units)}]]
  place_pin -pin_name [lindex $dispatch $index] -layer $layer_name -location $location -pin_size [list $depth $layer_width]
  dict incr placed $layer_name
  set last [expr {$track / double($units)}]
}
puts [format "pins: %d dispatch pins on M4 and %d on M6 right from %.3f to %.3f um" [dict get $placed M4] \
  [dict get $placed M6] $corner $last]

# West: the issue interface, clock, reset and scan at the north end, clear of the monitor's halo further south
set issue [concat clk rst_n req_valid [pins_bits req_warp 0 3] [pins_bits req_source0 0 4] [pins_bits req_source1 0 4] \
  [pins_bits req_source2 0 4] [pins_bits req_use 0 2] [pins_bits req_id 0 5] req_ready \
  [pins_bits read_valid 0 1] [pins_bits read_id 0 11] [pins_bits read_half 0 1] \
  test_mode scan_en [pins_bits scan_in 0 17] [pins_bits scan_out 0 17]]
set free [pins_free_tracks M4 left $corner [expr {$height - $corner}]]
set start [expr {[lindex $free [expr {[llength $free] - 2 * [llength $issue]}]] / double($units)}]
collector_place_groups [list $issue] M4 left $start [expr {$height - $corner}]

# Check that every signal port got a pin
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 923 "pins: no pin for [join $unplaced {, }]"
}
