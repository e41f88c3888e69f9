# Collector floorplan and scan targets

# Utilization
set target(utilization) 52.0
set target(tolerance) 2.0

# No macros
set target(macros) {}
set target(macro_edge_gap) 0.0
set target(pin_channel) 0.0
set target(halo) 0.0

# Pins by bus: banks 0 and 1 north, bank 2 and the issue interface west, bank 3 east, dispatch south
set target(pins) {
  {rd_data 0 1023 top M5}
  {rd_valid 0 1 top M5}
  {rd_hold 0 1 top M5}
  {rd_row 0 15 top M5}
  {rd_data 1024 1535 left {M4 M6}}
  {rd_valid 2 2 left M4}
  {rd_hold 2 2 left M4}
  {rd_row 16 23 left M4}
  {rd_data 1536 2047 right {M4 M6}}
  {rd_valid 3 3 right M4}
  {rd_hold 3 3 right M4}
  {rd_row 24 31 right M4}
  {dsp_* * * bottom M5}
  {req_* * * left M4}
  {read_* * * left M4}
  {clk * * left M4}
  {rst_n * * left M4}
  {test_mode * * left M4}
  {scan_* * * left M4}
}
set target(centred) {}

# Routing and supply layers
set target(max_layer) M6
set target(supply_layer) M6

# Scan chains on scan_in and scan_out
set target(scan_chains) 16
set target(scan_limit) 400
