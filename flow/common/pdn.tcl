# Power grid pieces shared by every level

# Join every cell's supply pins to VDD and VSS
proc pdn_supplies {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Lay the M1 and M2 rails along the rows
# The rails follow every row boundary, and the two layers join at each cell row.
proc pdn_rails {grid} {
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_connect -grid $grid -layers {M1 M2}
}

# Strap the SRAMs' M4 supply stripes from the M5 straps that cross them
proc pdn_sram_straps {master} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $master -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid sram -layers {M4 M5}
}
