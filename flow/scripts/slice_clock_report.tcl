# clock trees of a routed level in one mode and corner
# Each mode and corner is timed in a run of its own, with only its libraries loaded.
# The top also reads the macros and blocks that it places (CLOCK_LIBS).
source $::env(SCRIPTS)/slice_corners.tcl
set corner $::env(TIMING_CORNERS)
if {[info exists ::env(CLOCK_LIBS)]} {
  foreach lib $::env(CLOCK_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CLOCK_ODB)
read_spef $::env(CLOCK_SPEF)

# clock path slew limits that the constraints set, by clock
set ::clock_path_slew [dict create]
rename set_max_transition ::constraint_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value ""
    foreach word [lrange $args 0 end-1] {
      if {[string is double -strict $word]} {
        set value $word
      }
    }
    foreach clock [get_clocks [lindex $args end]] {
      set name [get_name $clock]
      if {![dict exists $::clock_path_slew $name] || $value < [dict get $::clock_path_slew $name]} {
        dict set ::clock_path_slew $name $value
      }
    }
  }
  uplevel 1 [list ::constraint_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

set run "$::env(CLOCK_LEVEL) $::env(CLOCK_MODE) $corner"
set failed {}

# limits in ps
# Insertion and skew are judged only where the environment gives a limit.
proc limit {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}
set insertion_limit [limit CLOCK_INSERTION_LIMIT]
set skew_limit [limit CLOCK_SKEW_LIMIT]

# tree roots
set roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend roots [get_full_name $source]
  }
}
set roots [lsort -unique $roots]
if {![llength $roots]} {
  puts "clock report $run: FAIL (no clock with a source port)"
  exit 1
}

# tree pins
# From each clock port through buffers, inverters, clock gates and any other
# combinational cell (a mux) to the clock pins of registers, macros and blocks.
# A clock that reaches a data pin of a register ends there and is counted.
set kinds [dict create]
proc ::cell_kind {cell} {
  set lib_cell [get_lib_cells -of_objects $cell]
  set name [get_name $lib_cell]
  if {![dict exists $::kinds $name]} {
    set kind logic
    if {[get_property $lib_cell is_memory]} {
      set kind macro
    } elseif {[get_property $lib_cell is_macro]} {
      set kind block
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set kind buffer
    } elseif {[get_property $lib_cell is_clock_gate]} {
      set kind gate
    } elseif {[llength [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]]} {
      set kind register
    }
    dict set ::kinds $name $kind
  }
  return [dict get $::kinds $name]
}

set tree_pins {}
set sinks {}
set data_pins {}
foreach root $roots {
  set pending [get_nets -of_objects [get_ports $root]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net] {
      lappend tree_pins [list $pin $root]
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      set kind [::cell_kind $cell]
      if {$kind in {register macro block}} {
        if {[get_property $pin is_clock]} {
          lappend sinks [list $pin $kind]
        } else {
          lappend data_pins [get_full_name $pin]
        }
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend pending $next
        }
      }
    }
  }
}
puts "clock report $run: [llength $tree_pins] pins in the trees of [join $roots {, }]"
if {[llength $data_pins]} {
  puts "clock report $run: [llength $data_pins] data pins on a clock net, first [lindex $data_pins 0]"
}

# insertion and skew at the sinks
# Arrivals are the late ones, with the late derate, at the rising edge. The clock
# pin of a block is reported apart, since its tree goes on inside the block.
set ranges [dict create]
set unreached 0
foreach entry $sinks {
  lassign $entry pin kind
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    incr unreached
    continue
  }
  set groups [expr {$kind eq "block" ? "block" : [list all $kind]}]
  foreach group $groups {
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
if {$unreached} {
  puts "clock report $run: $unreached clock sinks without an arrival"
  lappend failed "unclocked sinks"
}
if {![dict exists $ranges all]} {
  puts "clock report $run: FAIL (no clock sinks found)"
  exit 1
}
foreach {group label} {register "register clock pins" macro "macro clock pins" \
  block "block clock pins" all "register and macro clock pins"} {
  if {![dict exists $ranges $group]} continue
  lassign [dict get $ranges $group] earliest latest total count
  puts [format "clock report %s: %d %s, insertion %.1f to %.1f ps, mean %.1f ps" \
    $run $count $label $earliest $latest [expr {$total / $count}]]
}
lassign [dict get $ranges all] earliest latest total count earliest_pin latest_pin
set skew [expr {$latest - $earliest}]
puts "clock report $run: earliest $earliest_pin, latest $latest_pin"
puts [format "clock report %s: skew %.1f ps, limits insertion %s, skew %s" $run $skew \
  [expr {$insertion_limit eq "" ? "not judged" : "$insertion_limit ps"}] \
  [expr {$skew_limit eq "" ? "not judged" : "$skew_limit ps"}]]
if {$skew_limit ne "" && $skew > $skew_limit} {
  lappend failed skew
}
if {$insertion_limit ne "" && $latest > $insertion_limit} {
  lappend failed insertion
}

# slew limit of each tree
# A tree is held to the least clock path limit that the constraints give the
# clocks on its port, unless CLOCK_SLEW_LIMIT overrides it for every tree. A tree
# without a limit is compared with CLOCK_SLEW_REFERENCE as information.
set tree_limits [dict create]
foreach root $roots {
  set slew_limit ""
  set slew_source constraints
  if {[limit CLOCK_SLEW_LIMIT] ne ""} {
    set slew_limit $::env(CLOCK_SLEW_LIMIT)
    set slew_source environment
  } else {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      if {![dict exists $::clock_path_slew $name]} continue
      if {$root ni [lmap source [get_property $clock sources] {get_full_name $source}]} continue
      set value [dict get $::clock_path_slew $name]
      if {$slew_limit eq "" || $value < $slew_limit} {
        set slew_limit $value
      }
    }
  }
  dict set tree_limits $root [list $slew_limit $slew_source]
}

# slew at every tree pin
set worst [dict create]
set over [dict create]
set informed [dict create]
set unmeasured 0
foreach entry $tree_pins {
  lassign $entry pin root
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    incr unmeasured
    continue
  }
  set slew [expr {max($rise, $fall)}]
  if {![dict exists $worst $root] || $slew > [lindex [dict get $worst $root] 0]} {
    dict set worst $root [list $slew [get_full_name $pin]]
  }
  set slew_limit [lindex [dict get $tree_limits $root] 0]
  if {$slew_limit ne ""} {
    if {$slew > $slew_limit} {
      dict lappend over $root [list $slew [get_full_name $pin]]
    }
  } elseif {[limit CLOCK_SLEW_REFERENCE] ne "" && $slew > $::env(CLOCK_SLEW_REFERENCE)} {
    dict lappend informed $root [list $slew [get_full_name $pin]]
  }
}
if {$unmeasured} {
  puts "clock report $run: $unmeasured tree pins without a slew"
  lappend failed "unmeasured slew"
}
foreach root $roots {
  lassign [dict get $tree_limits $root] slew_limit slew_source
  if {![dict exists $worst $root]} continue
  lassign [dict get $worst $root] slew pin
  puts [format "clock report %s: tree of %s, worst slew %.1f ps at %s" $run $root $slew $pin]
  set pins {}
  if {$slew_limit ne "" && [dict exists $over $root]} {
    set pins [dict get $over $root]
  } elseif {[dict exists $informed $root]} {
    set pins [dict get $informed $root]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $pins] 0 9] {
    lassign $entry slew pin
    puts [format "clock report %s: tree of %s, slew %.1f ps at %s" $run $root $slew $pin]
  }
  if {$slew_limit ne ""} {
    puts "clock report $run: tree of $root, slew limit $slew_limit ps from the $slew_source,\
      [llength $pins] pins over it"
  } elseif {[limit CLOCK_SLEW_REFERENCE] ne ""} {
    puts "clock report $run: tree of $root, no clock path slew limit in the constraints;\
      [llength $pins] pins over the reference of $::env(CLOCK_SLEW_REFERENCE) ps (information)"
  } else {
    puts "clock report $run: tree of $root, no clock path slew limit in the constraints"
  }
}
if {[dict size $over]} {
  lappend failed slew
}

# verdict
if {[llength $failed]} {
  puts "clock report $run: FAIL ([join $failed {, }])"
  exit 1
}
puts "clock report $run: pass"
