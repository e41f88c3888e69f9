# Bank floorplan and scan targets

# Utilization with the SRAMs counted
set target(utilization) 53.0
set target(tolerance) 2.0

# SRAM row: master, count, orientation; flush with the north edge, each with its pin channel and halo clear
set target(macros) {fakeram_256x64 9 MX}
set target(macro_edge_gap) 0.1
set target(pin_channel) 4.2
set target(halo) 2.0

# Every signal pin on the south edge on M5, in two windows
set target(pins) {
  {* * * bottom M5}
}
set target(centred) {}

# Read window at the east end, in this order from west to east, its last pin 1.0 to 1.1 um from the east edge
set target(read_window) [list rd_valid rd_hold]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend target(read_window) "rd_row\[$bit\]"
}
for {set bit 0} {$bit < 512} {incr bit} {
  lappend target(read_window) "rd_data\[$bit\]"
}
set target(read_window_east) {1.0 1.1}

# Every other signal pin in one window at the west end, its first pin 1.0 to 1.1 um from the west edge, one pin
# every 2 tracks
# The last write pin stands at most 73.6 um from the west edge. The mirrored banks' west edges lie at x 413.64 um
# on the die, so their write pins then stay east of x 340 um, clear of the collector and its dispatch pins.
set target(window_pitch) 0.096
set target(write_window_west) {1.0 1.1}
set target(write_window_extent) 73.6

# Routing and supply layers
set target(max_layer) M5
set target(supply_layer) M5

# Scan chains on scan_in and scan_out
set target(scan_chains) 12
set target(scan_limit) 400

# Check the pin windows
# The shared check knows edges and layers only, so the windows are checked here, ahead of its summary.
proc pin_windows_check {} {
  global target
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pitch [expr {round($target(window_pitch) * $units)}]

  # Gather the signal pins' centres along the edge
  set centres {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      dict set centres [$bterm getName] ""
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    dict set centres [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]
  }

  # Read window: order, pitch and distance from the east edge
  set faults {}
  set previous ""
  foreach name $target(read_window) {
    if {![dict exists $centres $name] || [dict get $centres $name] eq ""} {
      lappend faults "$name missing"
      continue
    }
    set x [dict get $centres $name]
    if {$previous ne "" && $x - $previous != $pitch} {
      lappend faults [format "%s %.3f um after the pin before it" $name [expr {($x - $previous) / double($units)}]]
    }
    set previous $x
  }
  set first_read [dict get $centres [lindex $target(read_window) 0]]
  set east [expr {$previous eq "" ? 0 : ([$die xMax] - $previous) / double($units)}]
  lassign $target(read_window_east) nearest farthest
  if {$east < $nearest || $east > $farthest} {
    lappend faults [format "last read pin %.3f um from the east edge" $east]
  }
  verdict "read window" [expr {[llength $faults] == 0}] \
    [format "%d pins in order, last %.3f um from the east edge, %d faults %s" [llength $target(read_window)] $east \
    [llength $faults] [lrange $faults 0 2]]

  # Write window: every other pin, contiguous, from the set distance off the west edge to its limit
  set others {}
  dict for {name x} $centres {
    if {$name ni $target(read_window)} {
      lappend others [list $name $x]
    }
  }
  set faults {}
  set first ""
  set previous ""
  foreach entry [lsort -integer -index 1 [lsearch -all -inline -not -exact -index 1 $others ""]] {
    lassign $entry name x
    if {$previous ne "" && $x - $previous != $pitch} {
      lappend faults [format "%s %.3f um after the pin before it" $name [expr {($x - $previous) / double($units)}]]
    }
    if {$first eq ""} {
      set first $x
    }
    set previous $x
  }
  foreach entry [lsearch -all -inline -exact -index 1 $others ""] {
    lappend faults "[lindex $entry 0] missing"
  }
  set start [expr {$first eq "" ? -1 : ($first - [$die xMin]) / double($units)}]
  set extent [expr {$previous eq "" ? 1e9 : ($previous - [$die xMin]) / double($units)}]
  lassign $target(write_window_west) nearest farthest
  if {$start < $nearest || $start > $farthest} {
    lappend faults [format "first write pin %.3f um from the west edge" $start]
  }
  if {$extent > $target(write_window_extent)} {
    lappend faults [format "last write pin %.3f um from the west edge, over %.1f" $extent $target(write_window_extent)]
  }
  if {$first_read ne "" && $previous ne "" && $previous >= $first_read} {
    lappend faults "the window reaches into the read window"
  }
  verdict "write window" [expr {[llength $faults] == 0}] \
    [format "%d pins at a %.3f um pitch from %.3f to %.3f um, %d faults %s" [llength $others] $target(window_pitch) \
    $start $extent [llength $faults] [lrange $faults 0 2]]
}
rename finish floorplan_summary
proc finish {} {
  pin_windows_check
  floorplan_summary
}
