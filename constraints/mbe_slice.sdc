# core clock
create_clock -name core_clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
# clock slew within the typical corner's limit at every corner
set_max_transition -clock_path 60 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register file macros have a typical view only, so they take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# test enable
# held low in the functional mode; the layout flow sets SCAN_EN_FREE and leaves it
# free, so that the shift paths between scan flops get hold repair too
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {st_ready ro_valid ro_data* ro_last sts_*}]
set_load 10 [get_ports scan_out*]

# streak, readout, status and configuration ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set slice_inputs [get_ports -filter "direction == input" {st_* ro_ready cfg_* slice_id* rst_n}]
set slice_outputs [get_ports {st_ready ro_valid ro_data* ro_last sts_*}]
set_input_delay -max 300 {*}$outside $slice_inputs
set_input_delay -min 0 {*}$outside $slice_inputs
set_output_delay -max 300 {*}$outside $slice_outputs
set_output_delay -min 0 {*}$outside $slice_outputs

# scan ports
# they carry no data in this mode and take the budget of the other ports; the shift
# mode times them against scan_clk
set_input_delay -max 300 {*}$outside [get_ports scan_in*]
set_input_delay -min 0 {*}$outside [get_ports scan_in*]
set_output_delay -max 300 {*}$outside [get_ports scan_out*]
set_output_delay -min 0 {*}$outside [get_ports scan_out*]

# the layout flow leaves scan_en free and gives it the whole period, so that its tree to
# every scan flop is built and bounded; the shift mode holds it to the tester's budget
if {[info exists ::env(SCAN_EN_FREE)]} {
  set_input_delay -max 0 {*}$outside [get_ports scan_en]
  set_input_delay -min 0 {*}$outside [get_ports scan_en]
}
