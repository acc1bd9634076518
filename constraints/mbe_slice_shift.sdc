# scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
# clock slew within the typical corner's limit at every corner
set_max_transition -clock_path 60 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register file macros have a typical view only, so they take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# scan enable held high while shifting
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# every port against the tester
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set test_inputs [all_inputs -no_clocks]
set_input_delay -max 3000 {*}$outside $test_inputs
set_input_delay -min 0 {*}$outside $test_inputs
set_output_delay -max 3000 {*}$outside [all_outputs]
set_output_delay -min 0 {*}$outside [all_outputs]
