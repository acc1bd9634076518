# outline from the synthesized area
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# flops are counted at the size of their scan twin, which replaces them after the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    continue
  }
  set twin_name [regsub {^DFFHQNx([123])_} [$master getName] {SDFHx\1_}]
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}

set utilization [expr {$::env(SLICE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# rows of 0.27 um and sites of 0.054 um; the height also holds a bank column, its halo and a
# strip of rows above it, through which the channels reach the rasterizer and readout on M2 and M4
set row 0.27
set site 0.054
set column_height [expr {4 * 33.6 + $::env(MACRO_ROWS_HALO_Y) + $::env(SLICE_NORTH_STRIP)}]
set core_height [expr {max(sqrt($core_area * $::env(SLICE_ASPECT_RATIO)), $column_height)}]
set core_height [expr {ceil($core_height / $row) * $row}]
set core_width [expr {ceil($core_area / $core_height / $site) * $site}]

# once the RTL is frozen the core keeps the size it was given at the freeze
if {[info exists ::env(SLICE_FROZEN_CORE)]} {
  lassign $::env(SLICE_FROZEN_CORE) core_width core_height
}

# the margin is a multiple of both the row and the M4 pitch, so macros flush with the core sit on track
set margin $::env(SLICE_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "slice outline: cells %.1f um2 (scan flops counted), macros %.1f um2" $cell_area $macro_area]
puts [format "slice outline: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
