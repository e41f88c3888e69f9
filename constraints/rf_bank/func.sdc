# Bank partition, functional mode

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical Liberty view, so its delays take 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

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
set outside [at_mean_arrival clk]

# Shortest hop into the bank
# Every input but the test controls and scan inputs leaves a scan flop of the top or of the collector, whose clock to
# output is at least 22.9 ps at FF (SDFHx1_ASAP7_75t_SL), 21.8 ps after the early derate. The top's tree must clock
# that flop at most 10 ps ahead of the bank's registers, which leaves 11 ps. The tester's inputs start at the top's
# mean clock arrival, which may lead the bank's by the same 10 ps.
set hop_min 11
set tester_min -10

# Write bus from the top's write register
set write_inputs [get_ports {wr_valid wr_row[*] wr_mask[*] wr_tag[*] wr_data[*]}]
set_input_delay {*}$outside -max 450 $write_inputs
set_input_delay {*}$outside -min $hop_min $write_inputs

# Write credits and commits back to the top
set write_outputs [get_ports {wr_credit commit_valid commit_tag[*]}]
set_output_delay {*}$outside -max 659 $write_outputs
set_output_delay {*}$outside -min 0 $write_outputs

# Read port from the collector's command register
set read_inputs [get_ports {rd_valid rd_row[*]}]
set_input_delay {*}$outside -max 400 $read_inputs
set_input_delay {*}$outside -min $hop_min $read_inputs

# Read data and hold to the collector
set read_outputs [get_ports {rd_data[*] rd_hold}]
set_output_delay {*}$outside -max 659 $read_outputs
set_output_delay {*}$outside -min 0 $read_outputs

# Control and status with the top's registers
set control_inputs [get_ports {rst_n inject_arm inject_pair[*] inject_bit0[*] inject_bit1[*] inject_double inject_renew count_clear write_age[*]}]
set_input_delay {*}$outside -max 400 $control_inputs
set_input_delay {*}$outside -min $hop_min $control_inputs
set status_outputs [get_ports {ready inject_done single_count[*] double_count[*] single_hit double_hit}]
set_output_delay {*}$outside -max 659 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# Scan ports, idle in this mode
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 400 $test_inputs
set_input_delay {*}$outside -min $tester_min $test_inputs
set_output_delay {*}$outside -max 659 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
