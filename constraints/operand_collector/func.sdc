# Collector partition, functional mode

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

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

# Shortest hop into the collector
# Every input but the test controls and scan inputs leaves a scan flop of the top or of a bank, whose clock to output
# is at least 22.9 ps at FF (SDFHx1_ASAP7_75t_SL), 21.8 ps after the early derate. The top's tree must clock that flop
# at most 10 ps ahead of the collector's registers, which leaves 11 ps. The tester's inputs start at the top's mean
# clock arrival, which may lead the collector's by the same 10 ps.
set hop_min 11
set tester_min -10

# Instructions from the top's issue interface
set issue_inputs [get_ports {req_valid req_warp[*] req_source0[*] req_source1[*] req_source2[*] req_use[*] req_id[*]}]
set_input_delay {*}$outside -max 400 $issue_inputs
set_input_delay {*}$outside -min $hop_min $issue_inputs

# Core reset from the top's reset register
# The top drives this pin straight from its reset register through buffers, with no partition's clock to output
# and no channel of the hop, so the reset has 300 ps of the cycle at the top and the rest here.
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min $hop_min [get_ports rst_n]

# Ready and read-granted reports to the top
set issue_outputs [get_ports {req_ready read_valid[*] read_id[*] read_half[*]}]
set_output_delay {*}$outside -max 659 $issue_outputs
set_output_delay {*}$outside -min 0 $issue_outputs

# Read commands to the four banks
set command_outputs [get_ports {rd_valid[*] rd_row[*]}]
set_output_delay {*}$outside -max 659 $command_outputs
set_output_delay {*}$outside -min 0 $command_outputs

# Read data and holds from the four banks
set bank_inputs [get_ports {rd_data[*] rd_hold[*]}]
set_input_delay {*}$outside -max 400 $bank_inputs
set_input_delay {*}$outside -min $hop_min $bank_inputs

# Dispatch bus to the south pins
# The collector's dispatch register reaches its pins within 250 ps of the clock. The other 629 ps after the
# uncertainty are the top's, 309 ps to carry the bus over bank 3 and its own output budget of 320 ps.
set dispatch_outputs [get_ports {dsp_valid dsp_id[*] dsp_half dsp_data[*]}]
set_output_delay {*}$outside -max 629 $dispatch_outputs
set_output_delay {*}$outside -min 0 $dispatch_outputs

# Scan ports, idle in this mode
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 400 $test_inputs
set_input_delay {*}$outside -min $tester_min $test_inputs
set_output_delay {*}$outside -max 659 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
# At the top each scan_out pin reaches only a scan_out port, through buffers (make own-scan-out), and only the
# tester samples those, on its 10 ns strobe. Give the paths 11 core cycles for setup, as the top's constraints
# and the shift mode do, and keep the hold check on the launching edge.
set_multicycle_path -setup 11 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 10 -to [get_ports {scan_out[*]}]
