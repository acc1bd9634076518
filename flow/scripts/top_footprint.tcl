# blocks first
source $::env(SCRIPTS)/top_blocks.tcl

# pins where release 1.3 has them
# The top drops into release 1.3's place on the chip, so every signal pin takes the
# layer, centre and size that release 1.3's top layout gives it. place_pins would
# place them by the netlist at hand and move them by up to a few tracks.
set block [ord::get_db_block]
set table [open $::env(PIN_TABLE)]
set placed {}
foreach line [split [read $table] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  lappend placed $name
}
close $table

set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[$term getName] ni $placed} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "top pins: [llength $unplaced] ports have no place in $::env(PIN_TABLE), first [lindex $unplaced 0]"
}
puts "top pins: [llength $placed] pins placed from $::env(PIN_TABLE)"
