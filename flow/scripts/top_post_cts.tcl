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

# FIFO macros on the register tree
# The tree builder gives each FIFO macro a leaf of its own and may balance it
# against the slices' clock pins rather than the registers behind them, which
# once left the macros 100 ps early and the engine's skew over 120 ps. Each
# macro therefore takes a leaf at the level of the nearest leaf of the core clock
# whose registers arrive within 10 ps of the mean over all such leaves at the slow
# corner: the strongest buffer of the tree, fed from the same net as that leaf's
# buffer and placed at the macro's clock pin, drives the macro alone. Moved onto
# the leaf itself, the macro's 25 fF clock pin took the leaf's slew to 73 ps at SS,
# over the 60 ps clock path limit, and a BUFx4 like the leaf's took 85 ps. A leaf
# buffer left without loads goes.
estimate_parasitics -placement
set leaf_arrivals {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_clk$} [$net getName]]} continue
  set arrivals {}
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals]} {
    dict set leaf_arrivals $net [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
}
if {![dict size $leaf_arrivals]} {
  error "top clock tree: no leaf of the core clock drives registers"
}
set leaf_target [expr {[tcl::mathop::+ {*}[dict values $leaf_arrivals]] / [dict size $leaf_arrivals]}]

set fifo_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FIFO_CELL)} {
    lappend fifo_macros $inst
  }
}
set orphans {}
foreach inst $fifo_macros {
  set clock_pin [$inst findITerm clk]
  set old_net [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  foreach {net mean} $leaf_arrivals {
    if {abs($mean - $leaf_target) > 10} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance $mean]
    }
  }
  if {$best eq ""} {
    error "top clock tree: no leaf near the mean arrival for [$inst getName]"
  }
  lassign $best net distance mean
  set old_arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  set leaf_driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  set feed ""
  foreach iterm [$leaf_driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set feed [$iterm getNet]
    }
  }
  if {$feed eq ""} {
    error "top clock tree: the leaf buffer [$leaf_driver getName] has no input net"
  }
  set macro_name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
  set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
  set buffer [odb::dbInst_create $block $buffer_master fifo_clkbuf_$macro_name]
  set macro_net [odb::dbNet_create $block fifo_clknet_$macro_name]
  $macro_net setSigType CLOCK
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $macro_net
    }
  }
  $clock_pin disconnect
  $clock_pin connect $macro_net
  puts [format "fifo clock: %s from %s (%.1f ps) to %s beside %s (registers at %.1f ps, mean of leaves %.1f ps, %.1f um away)" \
    [$inst getName] [$old_net getName] $old_arrival [$buffer getName] [$net getName] $mean $leaf_target \
    [expr {double($distance) / [$block getDbUnitsPerMicron]}]]

  set loads 0
  set old_driver ""
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old_driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {!$loads && $old_driver ne ""} {
    lappend orphans $old_driver $old_net
  }
}
foreach {driver net} $orphans {
  puts "fifo clock: [$driver getName] has no loads left and goes"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
estimate_parasitics -placement
foreach inst $fifo_macros {
  puts [format "fifo clock: %s at %.1f ps" [$inst getName] [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]
}

# clock gates sized for the clock path slew limit
# A gate drives its registers without a buffer between, and the smallest gates
# left a few leaves just over the 60 ps limit at SS once routed (61.1 ps behind an
# ICGx1 in the mapper). Each gate whose loads see more than the target with
# placement parasitics steps up the ladder until they see less.
set gate_ladder {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set gate_target $::env(CLOCK_GATE_SLEW_TARGET)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc ::gate_load_slew {gate} {
  set worst 0.0
  foreach output [get_pins -of_objects $gate -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set slew [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

set resized 0
set worst_gate 0.0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set step [lsearch -exact $gate_ladder [get_property $gate ref_name]]
  if {$step < 0} continue
  set before [::gate_load_slew $gate]
  set worst_gate [expr {max($worst_gate, $before)}]
  set slew $before
  while {$slew > $gate_target && $step < [llength $gate_ladder] - 1} {
    incr step
    replace_cell $gate [lindex $gate_ladder $step]
    set slew [::gate_load_slew $gate]
  }
  if {$slew != $before} {
    puts [format "clock gates: %s to %s, loads' slew %.1f to %.1f ps" [get_full_name $gate] \
      [lindex $gate_ladder $step] $before $slew]
    incr resized
  }
}
puts [format "clock gates: %d resized for a load slew of %s ps at most, the worst was %.1f ps" \
  $resized $gate_target $worst_gate]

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
