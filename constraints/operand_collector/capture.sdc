# Collector partition, scan capture mode

# Test clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Hold test_mode on in every test mode
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en off while the flops capture
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Tester budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3000 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Shortest hop into the collector
# The functional inputs leave the same scan flops as in operation, so they keep its minimum of 11 ps. The tester
# drives test_mode, scan_en and scan_in from the top's pins, at the top's mean clock arrival, 10 ps ahead at most.
set hop_inputs [get_ports {rst_n rd_data[*] rd_hold[*] req_valid req_warp[*] req_source0[*] req_source1[*] req_source2[*] req_use[*] req_id[*]}]
set_input_delay {*}$outside -min -10 $inputs
set_input_delay {*}$outside -min 11 $hop_inputs
