# M4 enclosures of the grid's vias on the register files' supply straps
#
# The macro grid lands V4 arrays on the register files' M4 straps, which are
# 96 nm high, and the grid gives each array an M4 enclosure of the strap's full
# height. Inside the slice that enclosure merges with the strap. In the engine's
# view of the slice the register file is an empty cell, so the enclosure stands
# alone, and a vertical M4 edge of an even multiple of the 24 nm minimum width
# breaks M4.W.3. Each such via is replaced by a copy with the same cuts and an
# M4 enclosure of the largest odd multiple of 24 nm within the strap, centred on
# it (72 nm of 96), so that the slice's own metal is legal with or without the
# macro's. The cuts keep 24 nm of M4 above and below them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set min_width [expr {round(0.024 * $dbu)}]

proc m4_height_to_trim {via min_width} {
  set m4 {}
  set has_cut 0
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer eq "M4"} { lappend m4 $box }
    if {$layer eq "V4"} { set has_cut 1 }
  }
  if {!$has_cut || [llength $m4] != 1} { return 0 }
  set box [lindex $m4 0]
  set height [expr {[$box yMax] - [$box yMin]}]
  if {$height % $min_width != 0} { return 0 }
  set multiple [expr {$height / $min_width}]
  if {$multiple < 2 || $multiple % 2 != 0} { return 0 }
  return $height
}

set replaced 0
set new_vias {}
foreach via [$block getVias] {
  set height [m4_height_to_trim $via $min_width]
  if {$height == 0} { continue }
  set trimmed [expr {$height - $min_width}]
  set copy [odb::dbVia_create $block "[$via getName]_m4odd"]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {[$layer getName] eq "M4"} {
      set centre [expr {($y0 + $y1) / 2}]
      set y0 [expr {$centre - $trimmed / 2}]
      set y1 [expr {$centre + $trimmed / 2}]
    }
    odb::dbBox_create $copy $layer [$box xMin] $y0 [$box xMax] $y1
  }
  dict set new_vias [$via getName] $copy
}

foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { continue }
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![dict exists $new_vias [$via getName]]} { continue }
      lassign [$box getViaXY] x y
      odb::dbSBox_create $swire [dict get $new_vias [$via getName]] $x $y [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr replaced
    }
  }
}

puts "M4 enclosures trimmed to an odd multiple of the minimum width: $replaced vias of [dict size $new_vias] kinds ([join [dict keys $new_vias] {, }])"
if {$replaced == 0} {
  error "no grid via on the register files' straps has an M4 enclosure of an even multiple of the minimum width; the grid has changed"
}
