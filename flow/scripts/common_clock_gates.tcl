# clock gates in the threshold voltage that CLOCK_GATE_VT names (L or SL; L if unset)
# The gates sit in the clock tree, whose insertion delay is capped, so they take a
# faster threshold than the logic's RVT.
set block [ord::get_db_block]
set db [ord::get_db]
set vt L
if {[info exists ::env(CLOCK_GATE_VT)] && $::env(CLOCK_GATE_VT) ne ""} {
  set vt $::env(CLOCK_GATE_VT)
}
if {$vt ni {L SL}} {
  error "clock gates: CLOCK_GATE_VT is '$vt', not L or SL"
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(ICG\w+_ASAP7_75t_)(R|L|SL)$} $name -> stem from]} continue
  if {$from eq $vt} continue
  set twin [$db findMaster ${stem}$vt]
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
    error "clock gates: no twin in ${vt}VT for $name"
  }
  incr swapped
}
puts "clock gates: $swapped gates swapped to ${vt}VT"
