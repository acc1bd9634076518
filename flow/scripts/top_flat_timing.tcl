# libraries of one corner
# Each mode and corner is timed in a session of its own. The macros have a typical
# view alone, which every corner takes; the constraints derate them.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set run "$mode $corner"
set code [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# both levels, the slice as its netlist and not as its timing model
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design lovat_mbe

set slices {}
foreach inst [get_cells -filter "ref_name == mbe_slice" *] {
  lappend slices [get_full_name $inst]
}
set slices [lsort $slices]
if {[llength $slices] != 4} {
  puts "flat timing $run: FAIL ([llength $slices] slice instances linked, expected 4)"
  exit 1
}

read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# constraints of the mode, after the tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# the slices' register files take the derate of the slice's own constraints
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# settings of the layout tool's timer, to read as sign-off does
if {[info exists ::env(TIMING_SETTINGS)] && $::env(TIMING_SETTINGS) ne ""} {
  source $::env(TIMING_SETTINGS)
}

# clocks of the mode
# Constraints of the other mode, or of the slice, define other clocks; timing them
# here would pass on paths that the mode does not have.
set failed {}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set clocks [lsort $clocks]
set expected [dict get {func {axil_clk core_clk} shift {scan_clk}} $mode]
puts "flat timing $run: clocks $clocks"
if {$clocks ne $expected} {
  puts "flat timing $run: FAIL (clocks $clocks, expected $expected)"
  exit 1
}

# slack
# setup is judged only at the corners in FLAT_SETUP_CORNERS
foreach clock $clocks {
  foreach side {max min} {
    if {![llength [find_timing_paths -path_group $clock -path_delay $side]]} {
      puts "flat timing $run: no $side paths timed on $clock"
      lappend failed "$clock untimed"
    }
  }
}
set slack [dict create]
foreach {check side} {setup max hold min} {
  set worst [sta::format_time [sta::worst_slack_cmd $side] 3]
  set total [sta::format_time [sta::total_negative_slack_cmd $side] 3]
  if {![string is double -strict $worst] || ![string is double -strict $total] || abs($worst) > 1e6} {
    puts "flat timing $run: no $check slack was computed"
    lappend failed "$check untimed"
    continue
  }
  dict set slack $check $worst
  puts [format "flat timing %s: %s WNS %.1f ps, TNS %.1f ps" $run $check $worst $total]
}
set setup_judged [expr {$corner in $::env(FLAT_SETUP_CORNERS)}]
if {$setup_judged && [dict exists $slack setup] && [dict get $slack setup] < 0} {
  lappend failed setup
}
if {[dict exists $slack hold] && [dict get $slack hold] < 0} {
  lappend failed hold
}
if {!$setup_judged} {
  puts "flat timing $run: setup reported only, judged at $::env(FLAT_SETUP_CORNERS)"
}

# worst paths
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout net} \
  -group_path_count 3 -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout net} \
  -group_path_count 3 -digits 1

# limits in ps; the environment can override them
proc limit {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set insertion_limit [limit FLAT_INSERTION_LIMIT 640]
set engine_skew_limit [limit FLAT_ENGINE_SKEW_LIMIT 120]
set slice_skew_limit [limit FLAT_SLICE_SKEW_LIMIT 60]

# core clock tree
# From the clk port through buffers, inverters and clock gates, and into the
# slices by the nets of their clock ports, to the clock pins of registers and
# memories. Every sink belongs to the engine, whose skew limit counts them all;
# those behind the engine gate are also reported as a group, and a sink inside a
# slice also belongs to that slice.
proc cell_kind {cell} {
  set lib_cell [get_lib_cells -of_objects $cell]
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    return pass
  }
  if {[get_property $lib_cell is_clock_gate]} {
    return pass
  }
  if {[get_property $lib_cell is_memory]} {
    return memory
  }
  return register
}

set pending [list [list [get_nets -of_objects [get_ports clk]] 0]]
set seen {}
set sinks {}
while {[llength $pending]} {
  lassign [lindex $pending 0] net gated
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [get_full_name $net]]} continue
  dict set seen [get_full_name $net] 1
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_hierarchical]} {
      set inner [get_nets -quiet [get_full_name $pin]]
      if {$inner eq ""} {
        puts "flat timing $run: FAIL (no net inside [get_full_name $pin])"
        exit 1
      }
      lappend pending [list $inner $gated]
      continue
    }
    set kind [cell_kind $cell]
    if {$kind ne "pass"} {
      lappend sinks [list $pin $kind $gated]
      continue
    }
    set behind_gate [expr {$gated || [string match u_engine_icg* [get_full_name $cell]]}]
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} {
        lappend pending [list $next $behind_gate]
      }
    }
  }
}

# insertion and skew, by the late rising arrival at each sink
set groups [dict create engine {} gated {}]
foreach slice $slices {
  dict set groups $slice {}
}
set memories 0
set unreached 0
foreach sink $sinks {
  lassign $sink pin kind gated
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    incr unreached
    continue
  }
  set name [get_full_name $pin]
  set entry [list $arrival $name]
  dict lappend groups engine $entry
  if {$gated} {
    dict lappend groups gated $entry
  }
  foreach slice $slices {
    if {[string match $slice/* $name]} {
      dict lappend groups $slice $entry
    }
  }
  if {$kind eq "memory"} {
    incr memories
  }
}

# the limits hold for the core clock, so the shift mode only reports the tree
set tree_judged [expr {$mode eq "func"}]
if {$unreached} {
  puts "flat timing $run: $unreached clock sinks without an arrival"
  if {$tree_judged} {
    lappend failed "unclocked sinks"
  }
}
set spread {}
dict for {group entries} $groups {
  if {![llength $entries]} {
    puts "flat timing $run: no clock sinks found in $group"
    lappend failed "$group sinks"
    continue
  }
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  dict set spread $group [expr {$latest - $earliest}]
  puts [format "flat timing %s: %s, %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" \
    $run $group [llength $entries] $earliest $latest [dict get $spread $group]]
  puts "flat timing $run: $group earliest $earliest_pin, latest $latest_pin"
}
puts "flat timing $run: $memories memory clock pins among [llength $sinks] sinks"

# verdict
if {$tree_judged} {
  foreach entry [dict get $groups engine] {
    if {[lindex $entry 0] > $insertion_limit} {
      lappend failed insertion
      break
    }
  }
  if {[dict exists $spread engine] && [dict get $spread engine] > $engine_skew_limit} {
    lappend failed "engine skew"
  }
  foreach slice $slices {
    if {[dict exists $spread $slice] && [dict get $spread $slice] > $slice_skew_limit} {
      lappend failed "$slice skew"
    }
  }
  puts [format "flat timing %s: limits insertion %s ps, engine skew %s ps, slice skew %s ps" \
    $run $insertion_limit $engine_skew_limit $slice_skew_limit]
} else {
  puts "flat timing $run: clock tree reported only, its limits hold in the functional mode"
}
if {[llength $failed]} {
  puts "flat timing $run: FAIL ([join $failed {, }])"
  exit 1
}
puts "flat timing $run: pass"
