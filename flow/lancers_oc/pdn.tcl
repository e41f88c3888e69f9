# Top level power grid
# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps for the top's own cells
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}

# Mesh over the whole die
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.2
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Banks
# Each M8 strap over a bank stands on a row of via stacks down to the bank's M5 straps, 5.4 um apart, and no
# long M6 wire passes such a row. At the mesh's own pitch of 21.6 um the rows take 15% of M6 over the banks,
# which the write bus and the read buses' jogs need along the channels. The first row stands 10.8 um in from a
# bank's edge, so that the strip along each channel stays clear.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells rf_bank -obstructions {M6 M7 M8}
add_pdn_stripe -grid banks -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 10.8
add_pdn_connect -grid banks -layers {M5 M8}
add_pdn_connect -grid banks -layers {M8 M9} -cut_pitch 0.114

# Collector
define_pdn_grid -name collector -voltage_domains CORE -macro -cells operand_collector
add_pdn_connect -grid collector -layers {M6 M7} -cut_pitch {0.34 0.08}

# Monitor
define_pdn_grid -name monitor -voltage_domains CORE -macro -cells droop_thermal_monitor -obstructions {M8}
add_pdn_connect -grid monitor -layers {M8 M9} -cut_pitch 0.114

# Staging SRAMs
define_pdn_grid -name staging -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid staging -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M8}
