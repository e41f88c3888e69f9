# Bank floorplan and scan targets

# Utilization with the SRAMs counted
set target(utilization) 53.0
set target(tolerance) 2.0

# SRAM row: master, count, orientation; flush with the north edge, each with its pin channel and halo clear
set target(macros) {fakeram_256x64 9 R0}
set target(macro_edge_gap) 0.1
set target(pin_channel) 4.2
set target(halo) 2.0

# Every signal pin on the south edge on M5, the pins' span centred on the edge within 2 um
set target(pins) {
  {* * * bottom M5}
}
set target(centred) {bottom 2.0}

# Routing and supply layers
set target(max_layer) M5
set target(supply_layer) M5

# Scan chains on scan_in and scan_out
set target(scan_chains) 12
set target(scan_limit) 400
