set level $::env(CHECK_LEVEL)
set failures 0

proc ::fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc ::pass {message} {
  puts "pass $message"
}

proc ::setting {config name} {
  set handle [open $config]
  set text [read $handle]
  close $handle
  if {![regexp -line "^export $name\\s*\\??=\\s*(\\S+)" $text -> value]} {
    error "check targets: $name is not set in $config"
  }
  return $value
}

proc ::microns {value} {
  return [expr {$value / double($::micron)}]
}

# utilization is judged on the floorplan, before repair adds buffers
if {[info exists ::env(CHECK_UTILIZATION)]} {
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[::microns [$core dx]] * [::microns [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    set used [expr {$used + [::microns [$master getWidth]] * [::microns [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $used / $core_area}]
  if {abs($utilization - $::env(CHECK_UTILIZATION)) > 1.0} {
    ::fail [format "utilization %.1f%% at the floorplan, target %s%%" $utilization $::env(CHECK_UTILIZATION)]
    exit 1
  }
  ::pass [format "utilization %.1f%% at the floorplan" $utilization]
  exit 0
}

# placed design
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# routing layers
set config flow/$level/config.mk
set top_layer [::setting $config MAX_ROUTING_LAYER]
if {$top_layer ne $::env(CHECK_TOP_LAYER)} {
  ::fail "MAX_ROUTING_LAYER is $top_layer, $::env(CHECK_TOP_LAYER) expected"
} else {
  ::pass "signals route up to $top_layer"
}

# pin sides
proc ::pin_side {bterm die} {
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set wrong_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [::pin_side $bterm $die]
  if {$level eq "mbe_slice"} {
    set expected east
    if {$side eq "east" && [[$bterm getBBox] yMin] < [$die yCenter]} {
      lappend wrong_pins "$name (south half)"
      continue
    }
  } elseif {[string match s_axis_* $name]} {
    set expected west
  } elseif {[string match m_axis_* $name]} {
    set expected east
  } else {
    set expected south
  }
  if {$side ne $expected} {
    lappend wrong_pins "$name ($side, $expected expected)"
  }
}
if {[llength $wrong_pins]} {
  ::fail "[llength $wrong_pins] pins off their edge: [lrange $wrong_pins 0 9]"
} else {
  ::pass "every pin on its edge"
}

# macros and keep-outs
proc ::pin_edge {inst} {
  set master [$inst getMaster]
  set low inf
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set low [expr {min($low, [$box xMin])}]
      }
    }
  }
  set west [expr {$low < [$master getWidth] / 2}]
  set flipped [expr {[$inst getOrient] in {MY R180}}]
  return [expr {$west != $flipped ? "west" : "east"}]
}
set macros {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "mbe_slice"} {
    lappend blocks $inst
  } else {
    lappend macros $inst
  }
}

set halo [expr {int($::env(CHECK_HALO) * $micron)}]
set intruders 0
foreach macro [concat $macros $blocks] {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
}
if {$intruders} {
  ::fail "$intruders cells inside the keep-out of $::env(CHECK_HALO) um around macros and blocks"
} else {
  ::pass "keep-outs of $::env(CHECK_HALO) um around macros and blocks are clear"
}

if {$level eq "mbe_slice"} {
  # four columns of four, two facing pairs
  set columns [dict create]
  foreach macro $macros {
    dict lappend columns [[$macro getBBox] xMin] $macro
  }
  set xs [lsort -integer [dict keys $columns]]
  set shapes {}
  foreach x $xs {
    lappend shapes [llength [dict get $columns $x]]
  }
  if {[llength $macros] != 16 || $shapes ne {4 4 4 4}} {
    ::fail "[llength $macros] macros in columns of $shapes, four columns of four expected"
  } else {
    set facing {}
    foreach x $xs {
      set edges [lsort -unique [lmap macro [dict get $columns $x] {::pin_edge $macro}]]
      lappend facing $edges
    }
    if {$facing ne {east west east west}} {
      ::fail "column pin edges are $facing, two facing pairs (east west east west) expected"
    } else {
      ::pass "16 macros in four columns of four, two facing pairs with pins inward"
    }
  }
} else {
  # slices mirrored around the centre, pins toward it
  set expected {south-west R0 south-east MY north-west MX north-east R180}
  set found {}
  foreach inst $blocks {
    set box [$inst getBBox]
    set quadrant [expr {[$box yCenter] < [$die yCenter] ? "south" : "north"}]-[expr {[$box xCenter] < [$die xCenter] ? "west" : "east"}]
    dict set found $quadrant [$inst getOrient]
  }
  set mismatch 0
  dict for {quadrant orient} $expected {
    if {![dict exists $found $quadrant] || [dict get $found $quadrant] ne $orient} {
      incr mismatch
    }
  }
  if {[llength $blocks] != 4 || $mismatch} {
    ::fail "slices placed as $found, $expected expected"
  } else {
    ::pass "four slices mirrored as $found"
  }

  # channels between north and south slices
  set widest 0.0
  foreach lower $blocks {
    foreach upper $blocks {
      set a [$lower getBBox]
      set b [$upper getBBox]
      if {[$b yMin] <= [$a yMax] || [$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin]} continue
      set widest [expr {max($widest, [::microns [expr {[$b yMin] - [$a yMax]}]])}]
    }
  }
  if {$widest > $::env(CHECK_CHANNEL)} {
    ::fail [format "channel of %.2f um between slices, at most %s um" $widest $::env(CHECK_CHANNEL)]
  } else {
    ::pass [format "channels between slices at most %.2f um" $widest]
  }

  # fifo macros side by side, pins toward the central strip
  set orients {}
  foreach macro [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
    lappend orients [$macro getOrient]
  }
  if {$orients ne {MY R0}} {
    ::fail "fifo macros oriented $orients from west to east, MY R0 expected"
  } else {
    ::pass "fifo macros MY and R0, pins toward the central strip"
  }
}

# scan chains, traced from each scan input through buffers to the scan output
proc ::next_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[::next_flops [$out getNet]]
        }
      }
    }
  }
  return $found
}
proc ::reaches_port {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [::reaches_port [$out getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

set chains $::env(CHECK_CHAINS)
set first $::env(CHECK_FIRST_CHAIN)
set chained 0
set chain_faults {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bit [expr {$first + $chain}]
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set length 0
  while {1} {
    set next [::next_flops $net]
    if {[llength $next] != 1} break
    set inst [lindex $next 0 1]
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || $length > 100000} break
  }
  if {$net eq "NULL" || ![::reaches_port $net "scan_out\[$bit\]"]} {
    lappend chain_faults "chain $bit does not reach scan_out\[$bit\] after $length flops"
  }
  if {$length > $::env(CHECK_CHAIN_LIMIT)} {
    lappend chain_faults "chain $bit holds $length flops"
  }
  incr chained $length
}
set flops 0
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[string match ICG* [$master getName]]} continue
  incr flops
  if {![string match SDFH* [$master getName]]} {
    lappend outside [$inst getName]
  }
}
foreach name $outside {
  if {![string match $::env(CHECK_UNCHAINED) $name]} {
    lappend chain_faults "flop $name is outside the chains"
  }
}
if {$chained + [llength $outside] != $flops} {
  lappend chain_faults "$chained chained and [llength $outside] unchained of $flops flops"
}
if {[llength $chain_faults]} {
  ::fail "scan: [lrange $chain_faults 0 9]"
} else {
  ::pass "scan: $chains chains hold $chained flops, [llength $outside] synchronizer flops outside"
}

if {$failures} {
  puts "check targets: $failures failed"
  exit 1
}
puts "check targets: all passed"
