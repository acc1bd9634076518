# M4 enclosures of the grid's vias on the register files' supply straps
#
# The macro grid lands V4 arrays on the register files' M4 straps, which are
# 96 nm high, and the grid gives each array an M4 enclosure of the strap's full
# height, up to the strap's end. Inside the slice that enclosure merges with the
# strap. In the engine's view of the slice the register file is an empty cell, so
# the enclosure stands alone, and it must be legal by itself:
# - a vertical M4 edge of an even multiple of the 24 nm minimum width breaks
#   M4.W.3, so each enclosure gets the largest odd multiple of 24 nm within the
#   strap, centred on it (72 nm of 96);
# - each signal pin of the register file ends 24 nm before a strap, so where an
#   enclosure starts at the strap's end, the wire on that pin and the enclosure
#   stand 24 nm apart, against the 40 nm of M4.S.2; such an enclosure is cut back
#   to 40 nm from the pin, with the cuts that it no longer holds taken out.
# The cuts keep 24 nm of M4 above and below them. The flow sources this script
# inside a procedure, so what the procedures below share is named with '::'.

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

# the register files' signal pins, by the micron row of their lower edge
set ::pdn_vias_dbu $dbu
set ::pdn_vias_space [expr {round(0.040 * $dbu)}]
set ::pdn_vias_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
    set r [$iterm getBBox]
    dict lappend ::pdn_vias_pins [expr {[$r yMin] / $dbu}] [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]]
  }
}
if {[dict size $::pdn_vias_pins] == 0} {
  error "no register file signal pin found"
}

# the x extent of an enclosure at (x0, y0)-(x1, y1) kept 40 nm clear of every pin beside it
proc clear_of_pins {x0 y0 x1 y1} {
  set pins $::pdn_vias_pins
  set dbu $::pdn_vias_dbu
  set m4_space $::pdn_vias_space
  set lo $x0
  set hi $x1
  for {set row [expr {$y0 / $dbu - 1}]} {$row <= $y1 / $dbu} {incr row} {
    if {![dict exists $pins $row]} { continue }
    foreach pin [dict get $pins $row] {
      lassign $pin px0 py0 px1 py1
      if {$py0 >= $y1 || $py1 <= $y0} { continue }
      if {$px1 <= $x0 && $x0 - $px1 < $m4_space} {
        set lo [expr {max($lo, $px1 + $m4_space)}]
      } elseif {$px0 >= $x1 && $px0 - $x1 < $m4_space} {
        set hi [expr {min($hi, $px0 - $m4_space)}]
      } elseif {$px0 < $x1 && $px1 > $x0} {
        error "a register file pin at ($px0 $py0) lies under a grid via"
      }
    }
  }
  return [list $lo $hi]
}

# a copy of a via with its M4 enclosure cut back by left and right, and only the cuts
# that it still holds
proc cut_back_via {block via left right} {
  set name "[$via getName]_l${left}_r${right}"
  set copy [$block findVia $name]
  if {$copy ne "NULL" && $copy ne ""} { return $copy }
  set copy [odb::dbVia_create $block $name]
  foreach m4 [$via getBoxes] {
    if {[[$m4 getTechLayer] getName] eq "M4"} { break }
  }
  set x0 [expr {[$m4 xMin] + $left}]
  set x1 [expr {[$m4 xMax] - $right}]
  set cuts 0
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    set bx0 [$box xMin]
    set bx1 [$box xMax]
    switch [$layer getName] {
      M4 { set bx0 $x0; set bx1 $x1 }
      V4 { if {$bx0 < $x0 || $bx1 > $x1} { continue } else { incr cuts } }
    }
    odb::dbBox_create $copy $layer $bx0 [$box yMin] $bx1 [$box yMax]
  }
  if {$cuts == 0} {
    error "no cut left in [$via getName] cut back by $left and $right"
  }
  return $copy
}

set cut_back 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { continue }
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![dict exists $new_vias [$via getName]]} { continue }
      set copy [dict get $new_vias [$via getName]]
      lassign [$box getViaXY] x y
      foreach m4 [$copy getBoxes] {
        if {[[$m4 getTechLayer] getName] eq "M4"} { break }
      }
      set x0 [expr {$x + [$m4 xMin]}]
      set x1 [expr {$x + [$m4 xMax]}]
      lassign [clear_of_pins $x0 [expr {$y + [$m4 yMin]}] $x1 [expr {$y + [$m4 yMax]}]] lo hi
      if {$lo != $x0 || $hi != $x1} {
        set copy [cut_back_via $block $copy [expr {$lo - $x0}] [expr {$x1 - $hi}]]
        incr cut_back
      }
      odb::dbSBox_create $swire $copy $x $y [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr replaced
    }
  }
}

puts "M4 enclosures trimmed to an odd multiple of the minimum width: $replaced vias of [dict size $new_vias] kinds ([join [dict keys $new_vias] {, }])"
puts "M4 enclosures cut back to 40 nm from a register file pin: $cut_back"
if {$replaced == 0} {
  error "no grid via on the register files' straps has an M4 enclosure of an even multiple of the minimum width; the grid has changed"
}
