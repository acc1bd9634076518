# bank columns
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# macros by bank; a macro's name begins with the generate block of its lane and bank
proc ::top_scope {inst} {
  return [lindex [split [string map {\\ ""} [$inst getName]] .] 0]
}
set banks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set bank [::top_scope $inst]
  if {![regexp {\[\d+\]$} $bank]} {
    error "slice macros: [$inst getName] names no bank"
  }
  dict lappend banks $bank $inst
}
set bank_names [lsort -dictionary [dict keys $banks]]
if {[llength $bank_names] != 4} {
  error "slice macros: [llength $bank_names] banks, four expected"
}

# the area of each bank's lane and port logic sets the width of the channel it shares
set bank_area [dict create]
foreach bank $bank_names {
  dict set bank_area $bank 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set bank [::top_scope $inst]
  if {[dict exists $bank_area $bank]} {
    dict set bank_area $bank [expr {[dict get $bank_area $bank] + \
      [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  }
}

set macro [[lindex [dict get $banks [lindex $bank_names 0]] 0] getMaster]
set macro_width [expr {[$macro getWidth] / double($micron)}]
set macro_height [expr {[$macro getHeight] / double($micron)}]
set column_height [expr {4 * $macro_height}]
set site 0.054

proc ::channel_gap {area column_height halo_x site} {
  set width [expr {$area / ($column_height * $::env(SLICE_CHANNEL_DENSITY))}]
  return [expr {ceil(($width + 2 * $halo_x) / $site) * $site}]
}
set first_gap [::channel_gap [expr {[dict get $bank_area [lindex $bank_names 0]] + \
  [dict get $bank_area [lindex $bank_names 1]]}] $column_height $halo_x $site]
set second_gap [::channel_gap [expr {[dict get $bank_area [lindex $bank_names 2]] + \
  [dict get $bank_area [lindex $bank_names 3]]}] $column_height $halo_x $site]

# columns from the west edge: a facing pair, pins inward (MY, then R0), then the second
# pair back to back with the first; the logic east of them holds the rasterizer and readout
set left [expr {[$core xMin] / double($micron)}]
set bottom [expr {[$core yMin] / double($micron)}]
set columns [list \
  [list $left MY 1] \
  [list [expr {$left + $macro_width + $first_gap}] R0 -1] \
  [list [expr {$left + 2 * $macro_width + $first_gap}] MY 1] \
  [list [expr {$left + 3 * $macro_width + $first_gap + $second_gap}] R0 1]]
set east_logic [expr {[$core xMax] / double($micron) - $left - 4 * $macro_width - $first_gap - $second_gap - $halo_x}]
if {$east_logic < 10} {
  error [format "slice macros: %.1f um left east of the columns" $east_logic]
}

# pin edges between the tracks
# Where a track of the layer below or above the pins crosses the pin edge, the router
# reaches the pins by vias whose enclosures come too near the macro's own M4 rails. Each
# column moves, by less than a track pitch and away from the column it abuts, until its
# pin edge lies between the tracks of both layers, so that every pin is reached on M4.
set tech [[ord::get_db] getTech]
set pin_low inf
set pin_high -inf
foreach mterm [$macro getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_low [expr {min($pin_low, [$box xMin])}]
      set pin_high [expr {max($pin_high, [$box xMax])}]
      set pin_level [[$box getTechLayer] getRoutingLevel]
    }
  }
}
set track_patterns {}
set widest_pitch 0
foreach level [list [expr {$pin_level - 1}] [expr {$pin_level + 1}]] {
  lassign [[$block findTrackGrid [$tech findRoutingLayer $level]] getGridPatternX 0] origin count pitch
  lappend track_patterns [list $origin $pitch]
  set widest_pitch [expr {max($widest_pitch, $pitch)}]
}

proc ::edge_is_clear {low high patterns} {
  foreach pattern $patterns {
    lassign $pattern origin pitch
    set next [expr {$origin + $pitch * int(ceil(double($low - $origin) / $pitch))}]
    if {$next <= $high} {
      return 0
    }
  }
  return 1
}

set macro_dbu_width [$macro getWidth]
set columns [lmap column $columns {
  lassign $column x orientation direction
  set start [expr {round($x * $micron)}]
  for {set shift 0} {$shift < $widest_pitch} {incr shift} {
    set position [expr {$start + $direction * $shift}]
    if {$orientation eq "MY"} {
      set low [expr {$position + $macro_dbu_width - $pin_high}]
      set high [expr {$position + $macro_dbu_width - $pin_low}]
    } else {
      set low [expr {$position + $pin_low}]
      set high [expr {$position + $pin_high}]
    }
    if {[::edge_is_clear $low $high $track_patterns]} break
  }
  if {$shift == $widest_pitch} {
    error "slice macros: no place between the tracks near x [format %.3f $x]"
  }
  list [expr {$position / double($micron)}] $orientation
}]

# within a column the macros stack by their innermost index first, so that the two buffers
# of one half (the same two sums) lie next to each other and each sum's datapath stays
# within half the column whichever buffer accumulates
proc ::stack_key {inst} {
  set indices [regexp -all -inline {\[(\d+)\]} [string map {\\ ""} [$inst getName]]]
  return [lreverse [lmap {match index} $indices {set index}]]
}
foreach bank $bank_names column $columns {
  lassign $column x orientation
  set row 0
  set order [lsort -dictionary -index 0 [lmap inst [dict get $banks $bank] {list [::stack_key $inst] $inst}]]
  foreach entry $order {
    set inst [lindex $entry 1]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $micron)}] [expr {round(($bottom + $row * $macro_height) * $micron)}]
    $inst setPlacementStatus FIRM
    incr row
  }
}

# the lanes are not fenced: they reach their channel by their connections to the macro
# pins, while a fence pushed the placer's repair buffers out of the channels
foreach pair {0 1} gap [list $first_gap $second_gap] {
  puts [format "slice macros: channel %d is %.2f um wide between its halos, for the lanes of %s" \
    $pair [expr {$gap - 2 * $halo_x}] [lrange $bank_names [expr {2 * $pair}] [expr {2 * $pair + 1}]]]
}
puts [format "slice macros: %.1f um of logic east of the columns" $east_logic]
