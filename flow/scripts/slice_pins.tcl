# pins on the east edge, from the north end down, one bus after another
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set east [expr {[$die xMax] / double($micron)}]
set north [expr {[$die yMax] / double($micron)}]

# bus order from the inner corner
set bus_order {
  clk rst_n cfg_* slice_id
  st_valid st_ready st_eot st_x0 st_y0 st_major_y st_neg st_step st_n st_w st_wy st_wcb st_wcr
  ro_valid ro_ready ro_last ro_data
  sts_* scan_en scan_in scan_out
}

set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bit 0
  if {![regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    set bus $name
  }
  dict lappend buses $bus [list $bit $name]
}

set ordered {}
foreach pattern $bus_order {
  foreach bus [lsort [dict keys $buses]] {
    if {[string match $pattern $bus] && $bus ni $ordered} {
      lappend ordered $bus
    }
  }
}
foreach bus [dict keys $buses] {
  if {$bus ni $ordered} {
    error "slice pins: port $bus has no place in the bus order"
  }
}

# M4 tracks lie at 0.012 + 0.048 n; pins take every fourth track and a bus gap of two more
set pitch [expr {4 * 0.048}]
set y [expr {0.012 + 0.048 * floor(($north - $::env(SLICE_PIN_MARGIN) - 0.012) / 0.048)}]
foreach bus $ordered {
  foreach entry [lsort -integer -index 0 [dict get $buses $bus]] {
    place_pin -pin_name [lindex $entry 1] -layer M4 -location [list $east $y] \
      -pin_size {0.240 0.024} -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
  set y [expr {$y - 2 * 0.048}]
}
puts [format "slice pins: %d pins on M4 from y %.3f to %.3f um" \
  [llength [$block getBTerms]] [expr {$north - $::env(SLICE_PIN_MARGIN)}] $y]
