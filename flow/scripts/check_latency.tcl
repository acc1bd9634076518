# libraries of one corner
# Each corner is checked in a run of its own. The macros have only a typical
# view, which every corner takes, and the constraints derate them.
set corner $::env(LATENCY_CORNER)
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

# both levels flat, with the parasitics of each slice copy
read_verilog $::env(LATENCY_SLICE_NETLIST)
read_verilog $::env(LATENCY_TOP_NETLIST)
link_design lovat_mbe
read_spef $::env(LATENCY_TOP_SPEF)
foreach slice [get_cells -filter "ref_name == mbe_slice" *] {
  read_spef -path [get_full_name $slice] $::env(LATENCY_SLICE_SPEF)
}

# constraints
# Port delays and uncertainty are recorded as they are read, so that the stream
# ports can be timed again against the neighbours' clock on the same budgets.
set recorded {}
foreach command {set_input_delay set_output_delay set_clock_uncertainty} {
  rename $command ::constraint_$command
  proc $command {args} [format {
    lappend ::recorded %1$s $args
    uplevel 1 [list ::constraint_%1$s {*}$args]
  } $command]
}
set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]

# register files at the derate of the slice's constraints
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# timer settings of sign-off
if {[info exists ::env(TIMING_SETTINGS)] && $::env(TIMING_SETTINGS) ne ""} {
  source $::env(TIMING_SETTINGS)
}

# window in ps, from the published latency and the allowances before and after it
lassign $::env(LATENCY_WINDOW) published early late
set low [expr {$published - $early}]
set high [expr {$published + $late}]
set run "latency $corner"

# stream port registers
# Inputs are followed to the registers and clock gates that capture them, and
# outputs back to the registers that launch them.
set stream_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_*}]
set stream_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
set sinks {}
foreach pin [get_fanout -from $stream_inputs -endpoints_only] {
  dict set sinks [get_full_name [get_cells -of_objects $pin]] input 1
}
foreach pin [get_fanin -to $stream_outputs -startpoints_only] {
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] eq ""} {
    puts "FAIL $run: output [get_full_name $pin] is fed straight from a port"
    exit 1
  }
  dict set sinks [get_full_name $cell] output 1
}

# latency of each, midway between its early and late clock arrival
set latency {}
foreach name [dict keys $sinks] {
  set pin [get_pins -of_objects [get_cells $name] -filter "is_clock == 1"]
  if {[llength $pin] != 1} {
    puts "FAIL $run: $name has [llength $pin] clock pins"
    exit 1
  }
  set early_arrival [get_property $pin arrival_min_rise]
  set late_arrival [get_property $pin arrival_max_rise]
  if {$early_arrival eq "" || $late_arrival eq ""} {
    puts "FAIL $run: no clock reaches $name"
    exit 1
  }
  dict set latency $name [expr {($early_arrival + $late_arrival) / 2.0}]
}
if {![dict size $latency]} {
  puts "FAIL $run: no register found on a stream port path"
  exit 1
}

foreach side {input output} {
  set values {}
  dict for {name sides} $sinks {
    if {[dict exists $sides $side]} {
      lappend values [dict get $latency $name]
    }
  }
  set values [lsort -real $values]
  puts [format "%s: %d %s registers and gates, %.1f to %.1f ps" \
    $run [llength $values] $side [lindex $values 0] [lindex $values end]]
}
set ranked [lsort -real -stride 2 -index 1 $latency]
lassign [lrange $ranked 0 1] earliest_name earliest
lassign [lrange $ranked end-1 end] latest_name latest
set mean [expr {[tcl::mathop::+ {*}[dict values $latency]] / [dict size $latency]}]
puts [format "%s: all %d, mean %.1f ps, earliest %.1f ps (%s), latest %.1f ps (%s)" \
  $run [dict size $latency] $mean $earliest $earliest_name $latest $latest_name]
puts [format "%s: window %.1f to %.1f ps (published %s ps, %s ps before, %s ps after)" \
  $run $low $high $published $early $late]

set failed {}
set outside {}
dict for {name value} $latency {
  if {$value < $low || $value > $high} {
    lappend outside [format "%s %.1f ps" $name $value]
  }
}
if {[llength $outside]} {
  puts "$run: outside the window: [join [lrange $outside 0 9] {, }]"
  lappend failed "[llength $outside] of [dict size $latency] registers outside the window"
}

# neighbours' clock
# A virtual clock of the core clock's period takes the recorded uncertainty of
# core_clk and the stream port delays, which count from its edge instead of from
# the reference register that the constraints name.
create_clock -name neighbour_clk -period [get_property [get_clocks core_clk] period]
foreach {command arguments} $recorded {
  set objects [lindex $arguments end]
  set options [lrange $arguments 0 end-1]
  if {$command eq "set_clock_uncertainty"} {
    if {"core_clk" in [lmap clock $objects {get_name $clock}]} {
      ::constraint_set_clock_uncertainty {*}$options [get_clocks neighbour_clk]
    }
    continue
  }
  set clock [lsearch -exact $options -clock]
  if {$clock < 0 || [lindex $options $clock+1] ne "core_clk"} continue
  set ports [lmap port $objects {
    if {![string match {[sm]_axis_*} [get_full_name $port]]} continue
    set port
  }]
  if {![llength $ports]} continue
  set options [lreplace $options $clock+1 $clock+1 neighbour_clk]
  set reference [lsearch -exact $options -reference_pin]
  if {$reference >= 0} {
    set options [lreplace $options $reference $reference+1]
  }
  ::constraint_$command {*}$options $ports
}

# Each slack moves one for one with the offset of its register from the
# neighbours, so the slack at zero offset is the figure that bounds the window.
proc slack_table {inputs outputs neighbours} {
  upvar latency latency
  set table {}
  foreach {check delay direction sign} {
    input_setup max input -1 input_hold min input 1
    output_setup max output 1 output_hold min output -1
  } {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $inputs -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to $outputs -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    }
    if {![llength $paths]} {
      error "no $check path on the stream ports"
    }
    set worst ""
    set zero_offset ""
    foreach path $paths {
      set register [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
      set name [get_full_name [get_cells -of_objects $register]]
      if {![dict exists $latency $name]} {
        error "$name ends a stream port path but was not found from the ports"
      }
      set slack [get_property $path slack]
      set offset [expr {[dict get $latency $name] - $neighbours}]
      set zero [expr {$slack + $sign * $offset}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$zero_offset eq "" || $zero < [lindex $zero_offset 0]} {
        set zero_offset [list $zero $name]
      }
    }
    dict set table $check [list $worst {*}$zero_offset]
  }
  return $table
}

# neighbours placed so that the latest register sits on the late edge, then so
# that the earliest sits on the early edge
foreach {edge neighbours} [list late [expr {$latest - $late}] early [expr {$earliest + $early}]] {
  set_clock_latency -source $neighbours [get_clocks neighbour_clk]
  set table [slack_table $stream_inputs $stream_outputs $neighbours]
  set line {}
  dict for {check entry} $table {
    set slack [lindex $entry 0]
    lappend line [format "%s %.1f" [string map {_ " "} $check] $slack]
    if {$slack < 0} {
      lappend failed "$check at the $edge edge"
    }
  }
  puts [format "%s: neighbours at %.1f ps, %s edge: slack %s ps" $run $neighbours $edge [join $line {, }]]
  report_checks -from $stream_inputs -path_delay min_max -format end -group_path_count 3
  report_checks -to $stream_outputs -path_delay min_max -format end -group_path_count 3
}

# slack at zero offset, and the window that it allows
dict for {check entry} $table {
  lassign $entry slack zero name
  puts [format "%s: %s slack at zero offset %.1f ps (%s)" $run [string map {_ " "} $check] $zero $name]
  set zero_offset($check) $zero
}
set allowed_early [expr {min($zero_offset(input_setup), $zero_offset(output_hold))}]
set allowed_late [expr {min($zero_offset(input_hold), $zero_offset(output_setup))}]
puts [format "%s: the port paths allow %.2f ps before and %.2f ps after the neighbours" \
  $run $allowed_early $allowed_late]
if {$early > $allowed_early || $late > $allowed_late} {
  lappend failed "window wider than the port paths allow"
}

if {[llength $failed]} {
  puts "FAIL $run: [join $failed {, }]"
  exit 1
}
puts "$run: pass"
