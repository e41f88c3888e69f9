# Bank power grid

source $::env(COMMON_DIR)/pdn.tcl
pdn_supplies

# Rails and M5 straps, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
pdn_rails core
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply stripes
pdn_sram_straps fakeram_256x64
