# Collector floorplan and scan targets

# Utilization
set target(utilization) 52.0
set target(tolerance) 2.0

# No macros
set target(macros) {}
set target(macro_edge_gap) 0.0
set target(pin_channel) 0.0
set target(halo) 0.0

# Read windows: banks 0 and 1 north, banks 2 and 3 south
set target(pins) {
  {rd_data 0 1023 top M5}
  {rd_valid 0 1 top M5}
  {rd_hold 0 1 top M5}
  {rd_row 0 15 top M5}
  {rd_data 1024 2047 bottom M5}
  {rd_valid 2 3 bottom M5}
  {rd_hold 2 3 bottom M5}
  {rd_row 16 31 bottom M5}
  {dsp_valid * * right {M4 M6}}
  {dsp_half * * right {M4 M6}}
  {dsp_id * * right {M4 M6}}
}

# Dispatch: lane pair by lane pair, each bit's three slots together, from the south-east round to the east
# The first 763 bits fill the south edge east of bank 3's window, and the other 781 pins the east edge.
set order {}
for {set pair 0} {$pair < 8} {incr pair} {
  for {set bit [expr {64 * $pair}]} {$bit < 64 * $pair + 64} {incr bit} {
    foreach slot {0 1 2} {
      lappend order [expr {512 * $slot + $bit}]
    }
  }
}
set south_east 763
foreach bit [lrange $order 0 [expr {$south_east - 1}]] {
  lappend target(pins) [list dsp_data $bit $bit bottom M5]
}
foreach bit [lrange $order $south_east end] {
  lappend target(pins) [list dsp_data $bit $bit right {M4 M6}]
}

# Issue interface, clock, reset and scan on the west edge
lappend target(pins) {req_* * * left M4} {read_* * * left M4} {clk * * left M4} {rst_n * * left M4} \
  {test_mode * * left M4} {scan_* * * left M4}
set target(centred) {}

# Routing and supply layers
set target(max_layer) M6
set target(supply_layer) M6

# Scan chains on scan_in and scan_out
set target(scan_chains) 18
set target(scan_limit) 400
