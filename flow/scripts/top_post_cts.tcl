# macro clock pins
# The FIFO macros and the slices are sinks of the register tree and must sit on
# its leaf nets; a pin left on a root net would be clocked early.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach lib_pin [get_lib_pins [$master getName]/*] {
    if {![get_property $lib_pin is_clock]} continue
    set net [[$inst findITerm [get_name $lib_pin]] getNet]
    if {$net eq "NULL" || ![string match clknet_* [$net getName]]} {
      error "top clock tree: [$inst getName]/[get_name $lib_pin] is not on a leaf net of the tree"
    }
  }
}

# register clock against the core clock
# Both ports rise together, but the core clock's registers wait for the slices'
# own trees while the register clock's tree is shallow. A chain of tree buffers
# at the axil_clk port closes the gap in mean arrival at the slow corner; the
# chain takes the tree's threshold, so that it scales alike at the fast one.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set chain_cell [lindex $::env(CTS_BUF_LIST) 0]
set chain_port [get_ports axil_clk]
set port_box [[$block findBTerm axil_clk] getBBox]
set micron [$block getDbUnitsPerMicron]
set chain_location [list [expr {double([$port_box xCenter]) / $micron}] \
  [expr {double([$port_box yCenter]) / $micron + 5}]]

proc ::arrival_gap {corner} {
  estimate_parasitics -placement
  expr {[mean_clock_arrival core_clk $corner] - [mean_clock_arrival axil_clk $corner]}
}

set gap [::arrival_gap slow]
puts [format "clock balance: axil_clk %.1f ps ahead of core_clk at slow" $gap]
set chain 0
while {$gap > 0 && $chain < 40} {
  set buffer [insert_buffer -buffer_cell $chain_cell -net [get_nets -of_objects $chain_port] \
    -location $chain_location -buffer_name axil_clk_delay -net_name axil_clk_delay]
  incr chain
  set next_gap [::arrival_gap slow]

  # the cell that overshoots by more than the gap it closes goes again
  if {-$next_gap > $gap} {
    remove_buffers [list $buffer]
    incr chain -1
    break
  }
  set gap $next_gap
}
puts [format "clock balance: %d cells, axil_clk %.1f ps ahead at slow, %.1f ps at fast" \
  $chain [::arrival_gap slow] [::arrival_gap fast]]

# constraints again, now that the tree stands
# The port delays count from the mean arrival at the registers, which the SDC
# reads from the built tree.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -scenes slow
report_clock_latency -scenes fast

# timing repair and legalization
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
