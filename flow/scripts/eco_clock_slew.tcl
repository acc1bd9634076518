# clock path slew repair on a routed top
# Sourced once the slow corner's libraries, the parasitics and the constraints are
# loaded and the fillers are removed, with ::eco_clock_slew_limit set to the clock
# path limit in ps. It leaves the nets to route again in ::eco_clock_nets.
namespace eval ::eco_clock_slew {
  variable kinds [dict create]
}

proc ::eco_clock_slew::slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

proc ::eco_clock_slew::kind {cell} {
  variable kinds
  set lib_cell [get_lib_cells -of_objects $cell]
  set name [get_name $lib_cell]
  if {![dict exists $kinds $name]} {
    set kind logic
    if {[get_property $lib_cell is_memory] || [get_property $lib_cell is_macro]} {
      set kind sink
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set kind buffer
    } elseif {[get_property $lib_cell is_clock_gate]} {
      set kind gate
    } elseif {[llength [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]]} {
      set kind sink
    }
    dict set kinds $name $kind
  }
  dict get $kinds $name
}

# nets of every clock's tree, by name, from its source ports through buffers,
# inverters, clock gates and other logic to the registers, macros and blocks
proc ::eco_clock_slew::tree_nets {} {
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend pending {*}[get_nets -quiet -of_objects $source]
    }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[kind $cell] eq "sink"} continue
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend pending {*}[get_nets -quiet -of_objects $output]
      }
    }
  }
  return $seen
}

proc ::eco_clock_slew::worst {nets} {
  set worst 0.0
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
      set worst [expr {max($worst, [slew $pin])}]
    }
  }
  return $worst
}

# late clock arrival one stage past a load: at the outputs of a buffer or gate,
# so that the slew that the load sees is counted, and at the pin of a sink
proc ::eco_clock_slew::reach {pin} {
  set cell [get_cells -of_objects $pin]
  set points [list $pin]
  if {[kind $cell] ne "sink"} {
    set points [get_pins -of_objects $cell -filter "direction == output"]
  }
  set arrivals {0.0}
  foreach point $points {
    set arrival [get_property $point arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  tcl::mathfunc::max {*}$arrivals
}

proc ::eco_clock_slew::reaches {pins} {
  set reaches [dict create]
  foreach pin $pins {
    dict set reaches [get_full_name $pin] [reach $pin]
  }
  return $reaches
}

# the largest change of arrival at the given loads
proc ::eco_clock_slew::shift {reaches} {
  set largest 0.0
  dict for {name value} $reaches {
    set largest [expr {max($largest, abs([reach [get_pins $name]] - $value))}]
  }
  return $largest
}

proc ::eco_clock_slew::location {pin} {
  variable micron
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  list [expr {double($x) / $micron}] [expr {double($y) / $micron}]
}

proc ::eco_clock_slew::centre {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

proc ::eco_clock_slew::terms {inst direction} {
  lmap iterm [$inst getITerms] {
    if {![$iterm is${direction}Signal]} continue
    [$iterm getMTerm] getName
  }
}

# loads in two groups by place, seeded with the two that lie farthest apart;
# the group that holds the given pin is returned
proc ::eco_clock_slew::load_group {pins pin} {
  set points [lmap load $pins {list {*}[location $load] [get_full_name $load] $load}]
  set farthest -1.0
  foreach a $points {
    foreach b $points {
      set distance [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      if {$distance > $farthest} {
        set farthest $distance
        set centres [list [lrange $a 0 1] [lrange $b 0 1]]
      }
    }
  }
  for {set step 0} {$step < 20} {incr step} {
    set groups [list {} {}]
    foreach point $points {
      lassign $point x y
      set distances [lmap centre $centres {
        expr {($x - [lindex $centre 0]) ** 2 + ($y - [lindex $centre 1]) ** 2}
      }]
      set nearest [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
      lset groups $nearest [concat [lindex $groups $nearest] [list $point]]
    }
    set moved [lmap group $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    }]
    if {$moved eq $centres} break
    set centres $moved
  }
  set name [get_full_name $pin]
  foreach group $groups {
    if {$name in [lmap point $group {lindex $point 2}]} {
      return [lmap point $group {lindex $point 3}]
    }
  }
}

# a copy of a buffer on the same input net, driving the given loads on a net of its own
proc ::eco_clock_slew::copy_driver {inst loads place rule} {
  variable micron
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst eco_clock_slew_copy$index] ne "NULL" || [$block findNet eco_clock_slew_net$index] ne "NULL"} {
    incr index
  }
  set copy [odb::dbInst_create $block [$inst getMaster] eco_clock_slew_copy$index]
  set net [odb::dbNet_create $block eco_clock_slew_net$index]
  $net setSigType CLOCK
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  foreach term [terms $inst Input] {
    [$copy findITerm $term] connect [[$inst findITerm $term] getNet]
  }
  foreach term [terms $inst Output] {
    [$copy findITerm $term] connect $net
  }
  foreach pin $loads {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation [expr {round([lindex $place 0] * $micron)}] [expr {round([lindex $place 1] * $micron)}]
  $copy setPlacementStatus PLACED
  return $copy
}

# sizes for the given cells, each from the ladder, that keep the nets within
# their bounds and move the loads' arrival least; the cells keep them
proc ::eco_clock_slew::choose_sizes {cells ladder bounds reaches} {
  set best ""
  set fallback ""
  set choices [list {}]
  foreach cell $cells {
    set choices [concat {*}[lmap choice $choices {lmap size $ladder {concat $choice [list $size]}}]]
  }
  foreach choice $choices {
    foreach cell $cells size $choice {
      if {[get_property [get_cells $cell] ref_name] ne $size} {
        replace_cell $cell $size
      }
    }
    set fits 1
    set excess 0.0
    dict for {net bound} $bounds {
      set worst [worst [list $net]]
      set excess [expr {max($excess, $worst - $bound)}]
      if {$worst > $bound} {
        set fits 0
      }
    }
    set moved [shift $reaches]
    if {$fits && ($best eq "" || $moved < [lindex $best 0])} {
      set best [list $moved $choice]
    }
    if {$fallback eq "" || $excess < [lindex $fallback 0]} {
      set fallback [list $excess $choice]
    }
  }
  set found [expr {$best ne ""}]
  if {!$found} {
    set best $fallback
  }
  foreach cell $cells size [lindex $best 1] {
    replace_cell $cell $size
  }
  list $found [lindex $best 1] [shift $reaches]
}

proc ::eco_clock_slew::repair {limit} {
  variable micron
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  # fillers would leave the legalizer no room
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      error "eco clock slew: remove the fillers first ([$inst getName])"
    }
  }

  # kit's LVT buffers, weakest first
  set ladder {}
  foreach lib_cell [get_lib_cells -quiet */BUF*_ASAP7_75t_L] {
    if {[get_property $lib_cell dont_use]} continue
    regexp {^BUFx(\d+)} [get_name $lib_cell] -> drive
    lappend ladder [list [get_name $lib_cell] $drive [get_property $lib_cell area]]
  }
  set ladder [lsort -unique -index 0 $ladder]
  set ladder [lmap entry [lsort -integer -index 1 [lsort -real -index 2 $ladder]] {lindex $entry 0}]
  if {![llength $ladder]} {
    error "eco clock slew: no usable BUF*_ASAP7_75t_L cell in the loaded libraries"
  }

  # repair rounds
  # Nets are taken from the roots down, so that each leaf is balanced against an
  # upstream that is already mended. A new size must leave 5% of the limit to
  # spare, because the nets of a changed cell are routed again and the new wires
  # can come out longer. Nets whose pins changed are timed on estimated wires
  # until they are routed again, and a net that was split is not taken again.
  set aim [expr {0.95 * $limit}]
  set changes {}
  set split_nets [dict create]
  for {set round 1} {$round <= 3} {incr round} {
    set tree [tree_nets]
    set over_nets {}
    set pin_count 0
    dict for {name net} $tree {
      if {[dict exists $split_nets $name]} continue
      set pins {}
      foreach pin [get_pins -quiet -of_objects $net] {
        set slew [slew $pin]
        if {$slew > $limit} {
          lappend pins [list $slew $pin]
        }
      }
      if {[llength $pins]} {
        lappend over_nets $name $pins
        incr pin_count [llength $pins]
      }
    }
    puts [format "eco clock slew: round %d, %d pins over %s ps on %d of %d clock nets" \
      $round $pin_count $limit [expr {[llength $over_nets] / 2}] [dict size $tree]]
    if {![llength $over_nets]} break

    foreach {name pins} $over_nets {
      set before [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 0}]]
      set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
      set inst ""
      set master ""
      set input_net ""
      if {[llength $driver] == 1} {
        set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        set master [[$inst getMaster] getName]
        # a clock gate's clock input, or a buffer's only input
        set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        if {[llength $inputs] > 1} {
          set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input && is_clock == 1"]
        }
        set input_net [get_full_name [get_nets -of_objects $inputs]]
      }
      set rank [lsearch -exact $ladder $master]
      set all_loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
      set reaches [reaches $all_loads]

      # larger driver
      # The driver's input net may not get worse than the aim or than it was.
      if {$rank >= 0 && ![$inst isDoNotTouch]} {
        set input_bound [expr {max($aim, [worst [list $input_net]])}]
        set sized ""
        foreach cell [lrange $ladder $rank+1 end] {
          replace_cell [$inst getName] $cell
          set after [worst [list $name]]
          if {$after <= $aim && [worst [list $input_net]] <= $input_bound} {
            set sized $cell
            break
          }
        }
        if {$sized ne ""} {
          lappend changes [list [$inst getName] sized $master $sized $name $before $after [shift $reaches]]
          continue
        }
        replace_cell [$inst getName] $master
      }

      # one more buffer
      # Where the driver is a buffer with several loads, a copy of it on the same
      # input takes the group of loads that holds the worst pin, so that they keep
      # their number of stages; the sizes of both are then chosen to keep every
      # load's arrival. A single load, or a driver that is no buffer, gets a buffer
      # in series, midway between the driver and the loads that are over, and of
      # the size that delays them least.
      set worst_pin [lindex [lsort -real -decreasing -index 0 $pins] 0 1]
      set rule [[$block findNet $name] getNonDefaultRule]
      if {$rank >= 0 && [llength $all_loads] > 1} {
        set group [load_group $all_loads $worst_pin]
        set copy [copy_driver $inst $group [centre $group] $rule]
        set copy_net [[[$copy findITerm [lindex [terms $inst Output] 0]] getNet] getName]
        set new_nets [list $input_net $copy_net]
        set bounds [dict create $name $aim $copy_net $aim $input_net [expr {max($aim, [worst [list $input_net]])}]]
        lassign [choose_sizes [list [$inst getName] [$copy getName]] $ladder $bounds $reaches] found sizes moved
        set after [worst [list $name $copy_net]]
        if {[lindex $sizes 0] ne $master} {
          lappend changes [list [$inst getName] sized $master [lindex $sizes 0] $name $before $after $moved]
        }
        lappend changes [list [$copy getName] copied [$inst getName] [lindex $sizes 1] $name $before $after \
          $moved [llength $group] [llength $all_loads] $new_nets]
      } else {
        set loads {}
        foreach entry $pins {
          set pin [lindex $entry 1]
          if {[get_property $pin direction] eq "input"} {
            lappend loads $pin
          }
        }
        if {![llength $loads]} {
          set loads $all_loads
        }
        set end_point [centre $loads]
        set start $end_point
        if {$inst ne ""} {
          set start [location $driver]
        }
        set place [list [expr {([lindex $start 0] + [lindex $end_point 0]) / 2}] \
          [expr {([lindex $start 1] + [lindex $end_point 1]) / 2}]]
        set cell [lindex $ladder end]
        if {$rank >= 0} {
          set cell $master
        }
        if {[llength $loads] == [llength $all_loads]} {
          set buffer [insert_buffer -buffer_cell $cell -net $name -location $place \
            -buffer_name eco_clock_slew_buf -net_name eco_clock_slew_net]
        } else {
          set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $place \
            -buffer_name eco_clock_slew_buf -net_name eco_clock_slew_net]
        }
        set buffer_name [get_full_name $buffer]
        set new_nets {}
        set bounds [dict create]
        foreach direction {input output} {
          set pin [get_pins -of_objects [get_cells $buffer_name] -filter "direction == $direction"]
          set new_net [get_full_name [get_nets -of_objects $pin]]
          lappend new_nets $new_net
          dict set bounds $new_net $aim
          set db_net [$block findNet $new_net]
          if {$rule ne "NULL" && [$db_net getNonDefaultRule] eq "NULL"} {
            $db_net setNonDefaultRule $rule
          }
        }
        lassign [choose_sizes [list $buffer_name] $ladder $bounds $reaches] found sizes moved
        set after [worst $new_nets]
        lappend changes [list $buffer_name added "" [lindex $sizes 0] $name $before $after \
          $moved [llength $loads] [llength $all_loads] $new_nets]
      }
      if {!$found} {
        puts [format "eco clock slew: no size brings %s within %.1f ps, %.1f ps after the change" $name $aim $after]
      }
      dict set split_nets $name 1
      foreach new_net $new_nets {
        dict set split_nets $new_net 1
      }
    }
  }
  if {[llength $changes]} {
    global_connect
  }

  # legalize the changed cells alone
  set changed [dict create]
  foreach change $changes {
    set inst [$block findInst [lindex $change 0]]
    dict set changed [$inst getName] [list [$inst getLocation] $change]
    $inst setPlacementStatus PLACED
  }
  if {[dict size $changed]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }

  # one line a changed cell, and the nets to route again: those of the changed
  # cells and those whose loads moved
  set nets $split_nets
  dict for {name entry} $changed {
    lassign $entry start change
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set moved [expr {(abs($x - [lindex $start 0]) + abs($y - [lindex $start 1])) / double($micron)}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
    lassign $change cell_name action from to net before after shift load_count all_count new_nets
    set place [format "at (%.2f, %.2f) um, moved %.2f um" [expr {double($x) / $micron}] \
      [expr {double($y) / $micron}] $moved]
    set effect [format "%.1f ps to %.1f ps, arrival of its loads moved up to %.1f ps" $before $after $shift]
    switch $action {
      sized {
        puts "eco clock slew: $name sized from $from to $to on $net, $effect, $place"
      }
      copied {
        puts "eco clock slew: $name added as $to, a copy of $from for $load_count of the $all_count loads\
          of $net, from [join $new_nets { to }], $effect, $place"
      }
      added {
        puts "eco clock slew: $name added as $to in series on $net for $load_count of its $all_count loads,\
          from [join $new_nets { to }], $effect, $place"
      }
    }
  }
  set ::eco_clock_nets [lsort [dict keys $nets]]
  puts "eco clock slew: [dict size $changed] cells changed, [llength $::eco_clock_nets] nets to route again"
}

if {![info exists ::eco_clock_slew_limit]} {
  error "eco clock slew: set ::eco_clock_slew_limit to the constraints' clock path limit in ps"
}
set ::eco_clock_nets {}
::eco_clock_slew::repair $::eco_clock_slew_limit
namespace delete ::eco_clock_slew
