# core and register clocks
# axil_clk is divided from the core clock outside the engine with its rising
# edges aligned, so the two are synchronous and every path between them is timed
create_clock -name core_clk -period 709 [get_ports clk]
create_clock -name axil_clk -period 1418 -waveform {0 709} [get_ports axil_clk]
set_clock_uncertainty -setup 21 [get_clocks {core_clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axil_clk}]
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

# test enable
# held low in the functional mode; the layout flow sets SCAN_EN_FREE and leaves it
# free, so that the shift paths between scan flops get hold repair too
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {s_axis_tready m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_load 10 [get_ports -filter "direction == output" {s_axil_* irq scan_out*}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axil_outside [at_mean_arrival axil_clk]

# source stream
set source_inputs [get_ports {s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay -max 320 {*}$core_outside $source_inputs
set_input_delay -min 0 {*}$core_outside $source_inputs
set_output_delay -max 320 {*}$core_outside [get_ports s_axis_tready]
set_output_delay -min 0 {*}$core_outside [get_ports s_axis_tready]

# output stream
set output_stream [get_ports {m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_output_delay -max 280 {*}$core_outside $output_stream
set_output_delay -min 0 {*}$core_outside $output_stream
set_input_delay -max 280 {*}$core_outside [get_ports m_axis_tready]
set_input_delay -min 0 {*}$core_outside [get_ports m_axis_tready]

# register interface
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [concat [get_ports -filter "direction == output" s_axil_*] [get_ports irq]]
set_input_delay -max 640 {*}$axil_outside $axil_inputs
set_input_delay -min 0 {*}$axil_outside $axil_inputs
set_output_delay -max 640 {*}$axil_outside $axil_outputs
set_output_delay -min 0 {*}$axil_outside $axil_outputs

# resets
# rst_n and axil_rst_n assert the synchronizers asynchronously and nothing else
# reads them, so their wires are only bounded, to one core period, and have no hold
set_max_delay 709 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]

# scan ports
# They carry no data in this mode, so the outside takes only a token 50 ps of the
# period. Most of their bits run straight to or from a slice's chain, whose view
# already holds the slice's own share, and a slice in the north reaches the south
# edge with little to spare. The shift mode times them against scan_clk with the
# tester's budget.
set_input_delay -max 50 {*}$core_outside [get_ports scan_in*]
set_input_delay -min 0 {*}$core_outside [get_ports scan_in*]
set_output_delay -max 50 {*}$core_outside [get_ports scan_out*]
set_output_delay -min 0 {*}$core_outside [get_ports scan_out*]

# the layout flow leaves scan_en free and gives it two periods, so that its tree to every
# scan flop is built and bounded; the shift mode holds it to the tester's budget. One period
# is too short for the slices' own scan_en trees, which their views count from the pin.
if {[info exists ::env(SCAN_EN_FREE)]} {
  set_input_delay -max 0 {*}$core_outside [get_ports scan_en]
  set_input_delay -min 0 {*}$core_outside [get_ports scan_en]
  set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_clocks core_clk]
  set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_clocks core_clk]
  # The shift mode times every output against scan_clk's mean arrival over all
  # registers, which comes later than the register clock's, whose tree is shorter.
  # The core clock's mean arrival stands for scan_clk's here, so that the register
  # interface's outputs get their hold repaired against it too.
  set_output_delay -min 0 -add_delay {*}$core_outside $axil_outputs
}
