source $::env(SCRIPTS)/top_dont_use.tcl

# port buffers
# Sign-off wants a buffer between every switching port and the logic. Placement's
# own repairs can take a port's buffer out where its path is critical, and on the
# first layouts of the 1.55 GHz grade s_axis_tvalid reached the input queue's clock
# gate enables with none. A port left without one gets it back here, and every port buffer is
# then kept as it stands through timing repair.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffer [lindex [get_lib_cells $::env(PORT_BUFFER_CELL)] 0]
set micron [$block getDbUnitsPerMicron]
set added 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[$term getName] in $clock_ports} continue
  set net [$term getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} continue
  lassign [$term getFirstPinLocation] found x y
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name port_buffer_$added -net_name port_buffer_net_$added
  puts "port buffers: [$term getName] had none and gets port_buffer_$added"
  incr added
}

set kept 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "port buffers: $added added, $kept kept through timing repair"
