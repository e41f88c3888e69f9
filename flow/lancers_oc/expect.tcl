# Top floorplan and scan targets

# Utilization with the macros counted
# The top has no target of its own. The macros are 97% of the placed area, so this holds the floorplan as placed.
set target(utilization) 85.5
set target(tolerance) 2.0

# Macros: master, count, orientation; the partitions' orientations differ by corner, as below
set target(macros) {
  rf_bank 4 {R0 MY MX R180}
  operand_collector 1 R0
  fakeregfile_64x64 8 R0
  droop_thermal_monitor 1 R0
}
set target(macro_edge_gap) 0.1
set target(pin_channel) 5.0
set target(halo) 2.0

# Instances by name: orientation and the die corner or edges that they touch
set target(instances) {
  u_bank0 R0 {top}
  u_bank1 MY {right top}
  u_bank2 MX {bottom}
  u_bank3 R180 {right bottom}
  u_collector R0 {}
}

# Monitor: lower-left corner at a share of the die within 0.2 um, its cell-free halo and its M1 to M5 keep-out
set target(monitor) u_monitor
set target(monitor_corner) {0.35 0.45}
set target(monitor_corner_tolerance) 0.2
set target(monitor_halo) 4.0
set target(monitor_keepout_layers) {M1 M2 M3 M4 M5}
set target(monitor_pin_layer) M4
set target(monitor_corridor_margin) 0.1
set target(monitor_corridor_layers) {M3 M4 M5}

# Channels between the partitions and between them and the band
set target(channel_min) 5.8
set target(channel_max) 12.0

# Pins by bus and edge
set target(pins) {
  {lr_* * * top M7}
  {dsp_* * * bottom M7}
  {alarm * * right {M4 M6}}
  {ld_* * * left {M4 M6}}
  {op_* * * left {M4 M6}}
  {sb_* * * left {M4 M6}}
  {h* * * left {M4 M6}}
  {clk * * left {M4 M6}}
  {rst_n * * left {M4 M6}}
  {test_mode * * left {M4 M6}}
  {scan_* * * left {M4 M6}}
}

# Routing and supply layers
set target(max_layer) M7
set target(supply_layer) M9

# Scan chains of the top's own flops on scan bits 64 to 74, bit 74 for the hclk flops
set target(scan_chains) 11
set target(scan_first_bit) 64
set target(scan_fabric_bit) 74
set target(scan_limit) 400
