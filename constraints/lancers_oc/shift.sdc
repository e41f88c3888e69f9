# Top level, scan shift mode

# Test clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The staging SRAM has only a typical Liberty view, so its delays take 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]
# The monitor's views carry the same figures at every corner, so its arcs take 10% too.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */droop_thermal_monitor]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */droop_thermal_monitor]

# Test controls
# Hold test_mode on in every test mode
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en on while the chains shift
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Tester budgets from the mean clock arrival at the registers
# The AHB-Lite ports and scan bit 74, which carries the chain of the hclk flops, count from hclk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set fabric_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready scan_in[74]}]
set fabric_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[74]}]
set resets [get_ports {rst_n hresetn}]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $fabric_inputs $port] < 0 && [lsearch -exact $resets $port] < 0} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $fabric_outputs $port] < 0} {
    lappend core_outputs $port
  }
}
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Asynchronous resets
# In test mode the synchronizers are bypassed, and the tester drives rst_n and hresetn into both clock domains
# while the clocks stand still. Bound their wires by 900 ps and drop the hold check, as in operation.
set_max_delay 900 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Crossings between clk and hclk
# The tester runs the two clocks from separate sources, and the functional crossings keep their synchronizers
# and handshake. Bound those paths by 900 ps, and drop the hold check, which has no meaning between
# unrelated clocks.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
