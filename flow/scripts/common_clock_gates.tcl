# clock gates in LVT
# the gates sit in the clock tree, whose insertion delay is capped, so they take the faster threshold
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(ICG\w+_ASAP7_75t_)R$} $name -> stem]} continue
  set twin [$db findMaster ${stem}L]
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
    error "clock gates: no LVT twin for $name"
  }
  incr swapped
}
puts "clock gates: $swapped gates in LVT"
