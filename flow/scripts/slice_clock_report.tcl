# clock tree of the routed slice at one corner
# Each corner is timed in a run of its own, with only its libraries loaded.
source $::env(SCRIPTS)/slice_corners.tcl
read_db $::env(CLOCK_ODB)
read_spef $::env(CLOCK_SPEF)

# the clock path slew limit, if the constraints set one
set ::clock_path_slew ""
rename set_max_transition ::constraint_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    foreach word $args {
      if {[string is double -strict $word]} {
        set ::clock_path_slew $word
      }
    }
  }
  uplevel 1 [list ::constraint_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# limits in ps, the environment can override them; the insertion limit is the
# slice's share of the engine's budget from the top's clock port
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 60}]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 300}]
set slew_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : $::clock_path_slew}]

# tree pins, from the clock port through buffers, inverters and clock gates
set kinds [dict create]
proc ::cell_kind {pin kinds} {
  upvar $kinds known
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  set name [get_name $cell]
  if {![dict exists $known $name]} {
    set kind sink
    if {[get_property $cell is_memory]} {
      set kind macro
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind buffer
    } elseif {[get_property $cell is_clock_gate]} {
      set kind gate
    }
    dict set known $name $kind
  }
  return [dict get $known $name]
}

set tree_pins {}
set sinks {}
set pending [get_nets -of_objects [get_ports $::env(CLOCK_PORT)]]
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [get_full_name $net]]} continue
  dict set seen [get_full_name $net] 1
  foreach pin [get_pins -of_objects $net] {
    lappend tree_pins $pin
    if {[get_property $pin direction] ne "input"} continue
    set kind [::cell_kind $pin kinds]
    if {$kind in {sink macro}} {
      lappend sinks [list $pin $kind]
      continue
    }
    set cell [get_cells -of_objects $pin]
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} {
        lappend pending $next
      }
    }
  }
}

# insertion and skew at the sinks
# Arrivals are the late ones, with the late derate, at the rising edge.
set corner $::env(TIMING_CORNERS)
set ranges [dict create]
foreach entry $sinks {
  lassign $entry pin kind
  set arrival [get_property $pin arrival_max_rise]
  foreach group [list all $kind] {
    if {![dict exists $ranges $group]} {
      dict set ranges $group [list $arrival $arrival 0.0 0 "" ""]
    }
    lassign [dict get $ranges $group] earliest latest total count earliest_pin latest_pin
    if {$arrival <= $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    if {$arrival >= $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    dict set ranges $group [list $earliest $latest [expr {$total + $arrival}] [expr {$count + 1}] \
      $earliest_pin $latest_pin]
  }
}
puts "clock report $corner: [llength $tree_pins] pins in the tree"
foreach {group label} {sink "register clock pins" macro "macro clock pins" all "all sinks"} {
  if {![dict exists $ranges $group]} continue
  lassign [dict get $ranges $group] earliest latest total count
  puts [format "clock report %s: %d %s, insertion %.1f to %.1f ps, mean %.1f ps" \
    $corner $count $label $earliest $latest [expr {$total / $count}]]
}
lassign [dict get $ranges all] earliest latest total count earliest_pin latest_pin
set skew [expr {$latest - $earliest}]
puts "clock report $corner: earliest $earliest_pin, latest $latest_pin"
puts [format "clock report %s: insertion limit %s ps, skew %.1f ps, limit %s ps" \
  $corner $insertion_limit $skew $skew_limit]

# slew at every tree pin
set worst_slew 0.0
set over 0
foreach pin $tree_pins {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    incr over
  }
}
puts [format "clock report %s: worst slew %.1f ps at %s, limit %s" $corner $worst_slew $worst_pin \
  [expr {$slew_limit eq "" ? "none set" : "$slew_limit ps, $over pins over it"}]]

# verdict
set failed {}
if {$skew > $skew_limit} {
  lappend failed skew
}
if {$latest > $insertion_limit} {
  lappend failed insertion
}
if {$over > 0} {
  lappend failed slew
}
if {[llength $failed]} {
  puts "clock report $corner: FAIL ([join $failed {, }])"
  exit 1
}
puts "clock report $corner: pass"
