# Bank partition, scan shift mode

# Test clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical Liberty view, so its delays take 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Test controls
# Hold test_mode on in every test mode
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en on while the chains shift
set_case_analysis 1 [get_ports scan_en]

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

# Shortest hop into the bank
# The functional inputs leave the same scan flops as in operation, so they keep its minimum of 11 ps. The tester
# drives test_mode, scan_en and scan_in from the top's pins, at the top's mean clock arrival, 10 ps ahead at most.
set hop_inputs [get_ports {rst_n wr_valid wr_row[*] wr_mask[*] wr_tag[*] wr_data[*] rd_valid rd_row[*] inject_arm inject_pair[*] inject_bit0[*] inject_bit1[*] inject_double count_clear write_age[*]}]
set_input_delay {*}$outside -min -10 $inputs
set_input_delay {*}$outside -min 11 $hop_inputs
