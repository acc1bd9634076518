source [file dirname [info script]]/top_bump_array.tcl

# bump feed points
# each bump's pad joins the m9 straps of its net that lie under it, so the parts
# of those straps under the pad become the top's supply pins, in place of any
# that the grid builder made at the die edge. VDD and VSS alternate in a
# checkerboard that starts with VDD in the south-west.
set pad_half [expr {$::env(BUMP_PAD) / 2.0 * $dbu}]
set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
  }
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
  $term setIoType INOUT
  $term setSigType [$net getSigType]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set parity [expr {$net_name eq "VDD" ? 0 : 1}]
  set bumps 0
  set covered {}
  for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
      if {($column + $row) % 2 != $parity} {
        continue
      }
      set x [expr {round(($bump_x0 + $column * $bump_pitch) * $dbu)}]
      set y [expr {round(($bump_y0 + $row * $bump_pitch) * $dbu)}]
      set pad [list [expr {$x - $pad_half}] [expr {$y - $pad_half}] [expr {$x + $pad_half}] [expr {$y + $pad_half}]]
      set pin ""
      set width 0
      foreach strap $straps {
        set left [expr {max([lindex $strap 0], [lindex $pad 0])}]
        set bottom [expr {max([lindex $strap 1], [lindex $pad 1])}]
        set right [expr {min([lindex $strap 2], [lindex $pad 2])}]
        set top [expr {min([lindex $strap 3], [lindex $pad 3])}]
        if {$left >= $right || $bottom >= $top} {
          continue
        }
        if {$pin eq ""} {
          set pin [odb::dbBPin_create $term]
          incr bumps
        }
        odb::dbBox_create $pin $m9 [expr {int($left)}] [expr {int($bottom)}] [expr {int($right)}] [expr {int($top)}]
        set width [expr {$width + ($right - $left) / double($dbu)}]
      }
      lappend covered $width
      if {$pin ne ""} {
        $pin setPlacementStatus FIRM
      }
    }
  }
  set covered [lsort -real $covered]
  puts [format "%s fed by %d bumps, %.2f to %.2f um of m9 strap under each pad" \
    $net_name $bumps [lindex $covered 0] [lindex $covered end]]
}
