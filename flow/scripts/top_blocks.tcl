set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set centre_x [expr {($die_left + $die_right) / 2}]
set centre_y [expr {($die_bottom + $die_top) / 2}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "placed %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# slices
# slice k serves the columns with x mod 4 = k. Bit 0 of k picks the west or east
# side and bit 1 the south or north end, and each slice is turned so that its
# pin corner faces the die centre.
set slices [instances_of $::env(SLICE_CELL)]
if {[llength $slices] != 4} {
  utl::error FLW 901 "expected 4 instances of $::env(SLICE_CELL), found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set corners {
  0 {west south R0}
  1 {east south MY}
  2 {west north MX}
  3 {east north R180}
}
foreach inst $slices {
  if {![regexp {(\d+)$} [$inst getName] -> index] || ![dict exists $corners $index]} {
    utl::error FLW 902 "no slice index in the name [$inst getName]"
  }
  lassign [dict get $corners $index] side end orientation
  set x [expr {$side eq "west" ? $die_left : $die_right - $slice_width}]
  set y [expr {$end eq "south" ? $die_bottom : $die_top - $slice_height}]
  place_fixed $inst $x $y $orientation
}

# spine and channels, as placed
proc edge {inst side} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$box $side] / double($dbu)}]
}
set by_index {}
foreach inst $slices {
  regexp {(\d+)$} [$inst getName] -> index
  dict set by_index $index $inst
}
set spine_width [expr {[edge [dict get $by_index 1] xMin] - [edge [dict get $by_index 0] xMax]}]
set channel_height [expr {[edge [dict get $by_index 2] yMin] - [edge [dict get $by_index 0] yMax]}]
puts [format "spine %.3f um wide, channels %.3f um high" $spine_width $channel_height]
if {$channel_height > $::env(CHANNEL_HEIGHT_MAX)} {
  utl::error FLW 903 "channel of $channel_height um exceeds $::env(CHANNEL_HEIGHT_MAX) um"
}

# fifo macros
# side by side north of the centre, with their pins, on the west edge in R0,
# facing the word registers in the strip between them
set fifo [instances_of $::env(FIFO_CELL)]
if {[llength $fifo] != 2} {
  utl::error FLW 904 "expected 2 instances of $::env(FIFO_CELL), found [llength $fifo]"
}
set fifo_width [expr {[[[lindex $fifo 0] getMaster] getWidth] / double($dbu)}]
set fifo_bottom [expr {$centre_y + $::env(FIFO_OFFSET)}]
set strip_half [expr {$::env(FIFO_STRIP) / 2.0}]
if {2 * $fifo_width + $::env(FIFO_STRIP) > $spine_width} {
  utl::error FLW 905 "the FIFO macros and their strip do not fit the spine"
}
place_fixed [lindex $fifo 0] [expr {$centre_x - $strip_half - $fifo_width}] $fifo_bottom MY
place_fixed [lindex $fifo 1] [expr {$centre_x + $strip_half}] $fifo_bottom R0
