# Collector power grid

source $::env(COMMON_DIR)/pdn.tcl
pdn_supplies

# Rails, M5 straps and M6 straps, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
pdn_rails core
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
