# macro clock pins
# The tree builder takes the macros' clock pins as sinks of the register tree, each
# on a leaf of its own; a pin left on the root of its gate would be clocked early.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach lib_pin [get_lib_pins [$master getName]/*] {
    if {![get_property $lib_pin is_clock]} continue
    set net [[$inst findITerm [get_name $lib_pin]] getNet]
    if {$net eq "NULL" || ![string match clknet_* [$net getName]]} {
      error "slice clock tree: [$inst getName]/[get_name $lib_pin] is not on a net of the tree"
    }
  }
}

# constraints again, now that the tree stands
# The port delays count from the mean arrival at the registers, which the SDC
# reads from the built tree.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -scenes slow
report_clock_latency -scenes fast

# timing repair and legalization
# the buffers kept for the tree are barred from repair
set_dont_use $::env(CLOCK_TREE_ONLY_CELLS)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
