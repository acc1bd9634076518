# scan clock on both clock ports
create_clock -name scan_clk -period 10000 [get_ports {clk axil_clk}]
set_clock_uncertainty -setup 21 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
# clock slew at the slice's limit, so that the top's registers and clock gates
# are clocked within the slews that the same cells are held to in the slice
set_max_transition -clock_path 60 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the FIFO macros have a typical view only, so they take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# scan enable held high while shifting
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# every port against the tester
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set test_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_* s_axil_* scan_*}]
set_input_delay -max 3000 {*}$outside $test_inputs
set_input_delay -min 0 {*}$outside $test_inputs
set_output_delay -max 3000 {*}$outside [all_outputs]
set_output_delay -min 0 {*}$outside [all_outputs]

# resets
# rst_n and axil_rst_n assert the synchronizers asynchronously and nothing else
# reads them, so their wires are only bounded, to one core period, and have no hold
set_max_delay 709 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
