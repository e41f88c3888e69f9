# Collector pins by bus and edge

source $::env(COMMON_DIR)/pins.tcl

# Split a side bank's read bus: lane pairs 0 to 3 with the bank's command and hold, then lane pairs 4 to 7
proc collector_bank_bus {bank} {
  set base [expr {512 * $bank}]
  set low [pins_bits rd_data $base [expr {$base + 255}]]
  set command [concat "rd_valid\[$bank\]" "rd_hold\[$bank\]" [pins_bits rd_row [expr {8 * $bank}] [expr {8 * $bank + 7}]]]
  set high [pins_bits rd_data [expr {$base + 256}] [expr {$base + 511}]]
  return [list $low $command $high]
}

# Place groups one after another from a position, with two free tracks between groups
proc collector_place_groups {groups layer edge from to} {
  set position $from
  foreach names $groups {
    set last [pins_place_bus $names $layer $edge $position $to]
    puts [format "pins: %d pins on %s %s from %.3f to %.3f um" [llength $names] $layer $edge $position $last]
    set position [expr {$last + 0.15}]
  }
}

# Find where a run of groups must start so that it ends at a position
# Each group takes two free tracks a pin and four more for the gap that follows it.
proc collector_start_for_end {groups layer edge from to} {
  set free [pins_free_tracks $layer $edge $from $to]
  set index [expr {[llength $free] - 2 * [llength [concat {*}$groups]] - 4 * [llength $groups]}]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[lindex $free $index] / double($units)}]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($units)}]
set height [expr {[$die dy] / double($units)}]
set corner 1.0

# South: the dispatch bus in eight columns, one for each lane pair, with the dispatch controls in the middle
# Column k holds lane pair k of slots 0, 1 and 2. The crossbar and slots of one lane pair then stand in one
# column between its read pins above and its dispatch pins below, and the buses cross the collector upright.
set columns {}
for {set pair 0} {$pair < 8} {incr pair} {
  set names {}
  for {set slot 0} {$slot < 3} {incr slot} {
    set first [expr {512 * $slot + 64 * $pair}]
    lappend names {*}[pins_bits dsp_data $first [expr {$first + 63}]]
  }
  lappend columns $names
}
set controls [concat dsp_valid dsp_half [pins_bits dsp_id 0 5]]
set dispatch [linsert $columns 4 $controls]
# Centre the columns on the edge's free tracks
# A column takes every second track, and the next column starts four tracks after its last pin. The first
# track lies against the die's west edge, where the router finds no way into a pin.
set free [pins_free_tracks M5 bottom 0 $width]
set groups [llength $dispatch]
set span [expr {2 * [llength [concat {*}$dispatch]] - 2 * $groups + 4 * ($groups - 1) + 1}]
set start [expr {([llength $free] - $span) / 2}]
if {$start < 1} {
  utl::error FLW 924 "pins: the dispatch columns take $span M5 tracks of [llength $free], and none is left at the die's corners"
}
set position [expr {[lindex $free $start] / double($units)}]
set centres {}
foreach names $dispatch {
  set last [pins_place_bus $names M5 bottom $position $width]
  puts [format "pins: %d pins on M5 bottom from %.3f to %.3f um" [llength $names] $position $last]
  if {$names ne $controls} {
    lappend centres [expr {($position + $last) / 2}]
  }
  set position [expr {$last + 0.15}]
}

# North: banks 0 and 1 above the same columns, lane pair k of bank 0 beside lane pair k of bank 1
# The banks' commands and holds follow column 3.
proc collector_pair {bank pair} {
  set first [expr {512 * $bank + 64 * $pair}]
  return [pins_bits rd_data $first [expr {$first + 63}]]
}
set commands {}
foreach bank {0 1} {
  lappend commands "rd_valid\[$bank\]" "rd_hold\[$bank\]" {*}[pins_bits rd_row [expr {8 * $bank}] [expr {8 * $bank + 7}]]
}
for {set pair 0} {$pair < 8} {incr pair} {
  set names [concat [collector_pair 0 $pair] [collector_pair 1 $pair]]
  set position [expr {[lindex $centres $pair] - [llength $names] * 0.096 / 2}]
  set last [pins_place_bus $names M5 top $position [expr {$width - $corner}]]
  puts [format "pins: %d pins on M5 top from %.3f to %.3f um" [llength $names] $position $last]
  if {$pair == 3} {
    set last [pins_place_bus $commands M5 top [expr {$last + 0.15}] [expr {$width - $corner}]]
    puts [format "pins: %d pins on M5 top to %.3f um" [llength $commands] $last]
  }
}

# West: bank 2 on M4 and M6 from the south end, the issue interface, clock, reset and scan at the north end
lassign [collector_bank_bus 2] low command high
collector_place_groups [list $low $command] M4 left $corner [expr {$height - $corner}]
collector_place_groups [list $high] M6 left $corner [expr {$height - $corner}]
set issue [concat clk rst_n req_valid [pins_bits req_warp 0 3] [pins_bits req_source0 0 4] [pins_bits req_source1 0 4] \
  [pins_bits req_source2 0 4] [pins_bits req_use 0 2] [pins_bits req_id 0 5] req_ready \
  [pins_bits read_valid 0 1] [pins_bits read_id 0 11] [pins_bits read_half 0 1] \
  test_mode scan_en [pins_bits scan_in 0 15] [pins_bits scan_out 0 15]]
set start [collector_start_for_end [list $issue] M4 left $corner [expr {$height - $corner}]]
collector_place_groups [list $issue] M4 left $start [expr {$height - $corner}]

# East: bank 3 on M4 and M6 from the south end
lassign [collector_bank_bus 3] low command high
collector_place_groups [list $low $command] M4 right $corner [expr {$height - $corner}]
collector_place_groups [list $high] M6 right $corner [expr {$height - $corner}]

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
