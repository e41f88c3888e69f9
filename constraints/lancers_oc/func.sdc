# Top level, functional mode

# Core and fabric clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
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
# Hold test_mode and scan_en at their functional values. The implementation flow leaves them free
# (FLOW_TEST_CONTROLS_FREE), so that its hold repair also covers the shift paths.
if {![info exists ::env(FLOW_TEST_CONTROLS_FREE)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Load return, north
set return_inputs [get_ports {lr_valid lr_tag[*] lr_half_row[*] lr_mask[*] lr_data[*]}]
set_input_delay {*}$core -max 500 $return_inputs
set_input_delay {*}$core -min 0 $return_inputs
set_output_delay {*}$core -max 500 [get_ports lr_ready]
set_output_delay {*}$core -min 0 [get_ports lr_ready]

# Load allocation and operand requests, west
set issue_inputs [get_ports {ld_valid ld_tag[*] ld_warp[*] ld_register[*] ld_mask[*] op_valid op_warp[*] op_source0[*] op_source1[*] op_source2[*] op_use[*] op_id[*]}]
set_input_delay {*}$core -max 350 $issue_inputs
set_input_delay {*}$core -min 0 $issue_inputs
set issue_outputs [get_ports {ld_ready op_ready op_read_valid[*] op_read_id[*] op_read_half[*]}]
set_output_delay {*}$core -max 410 $issue_outputs
set_output_delay {*}$core -min 0 $issue_outputs

# Scoreboard release, west
set release_outputs [get_ports {sb_valid sb_tag[*] sb_warp[*] sb_register[*]}]
set_output_delay {*}$core -max 410 $release_outputs
set_output_delay {*}$core -min 0 $release_outputs

# Dispatch, south
set dispatch_outputs [get_ports {dsp_valid dsp_id[*] dsp_half dsp_data[*]}]
set_output_delay {*}$core -max 320 $dispatch_outputs
set_output_delay {*}$core -min 0 $dispatch_outputs

# Alarm, east
set_output_delay {*}$core -max 450 [get_ports alarm]
set_output_delay {*}$core -min 0 [get_ports alarm]

# AHB-Lite slave, west, on hclk
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set_input_delay {*}$fabric -max 1000 $bus_inputs
set_input_delay {*}$fabric -min 0 $bus_inputs
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fabric -max 1000 $bus_outputs
set_output_delay {*}$fabric -min 0 $bus_outputs

# Scan ports, idle in this mode, with the west edge's budgets
# Scan bit 74 carries the chain of the hclk flops, so it counts from hclk.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 77} {incr bit} {
  if {$bit == 74} continue
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set test_inputs [get_ports [concat test_mode scan_en $core_scan_in]]
set_input_delay {*}$core -max 350 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
# Where the flow leaves the test controls free, they switch only under the tester's 10 ns clock. Give their
# paths 11 core cycles for setup, as in the shift mode, and keep the hold check on the launching edge.
if {[info exists ::env(FLOW_TEST_CONTROLS_FREE)]} {
  set_multicycle_path -setup 11 -from [get_ports {test_mode scan_en}]
  set_multicycle_path -hold 10 -from [get_ports {test_mode scan_en}]
  # Into the hclk registers the crossing bound below (900 ps) would take precedence over that multicycle, and
  # repair chased the scan enables of the far hclk registers (-133.7 ps). No sign-off mode times these paths,
  # because every mode holds test_mode and scan_en by case analysis, so neither port ever switches in a timed
  # mode. Only setup is dropped here, so that hold repair still covers these pins.
  set_false_path -setup -from [get_ports {test_mode scan_en}] -to [get_clocks hclk]
}
set_input_delay {*}$fabric -max 350 [get_ports {scan_in[74]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[74]}]
set_output_delay {*}$core -max 410 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$fabric -max 410 [get_ports {scan_out[74]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[74]}]
# Only the tester drives the scan inputs and samples the scan outputs, on its 10 ns clock, and the partitions'
# chains pass through the band between the west edge and their scan pins, whose views know no scan enable.
# Give those paths 11 core cycles for setup, as in the shift mode, and keep the hold check on the launching edge.
set_multicycle_path -setup 11 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold 10 -from [get_ports {scan_in[*]}]
set_multicycle_path -setup 11 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 10 -to [get_ports {scan_out[*]}]

# Asynchronous resets
# rst_n and hresetn are asserted at any time and released through the reset synchronizers. Bound their wires
# to the synchronizers by 900 ps and drop the hold check, which an asynchronous input cannot have.
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Crossings between clk and hclk
# Every path between the clocks ends at a two-flop synchronizer or at a register that the four-phase handshake
# holds stable until its synchronized request or acknowledge arrives. Bound them by 900 ps, and drop the hold
# check, which has no meaning between asynchronous clocks.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
