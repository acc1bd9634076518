set level $::env(ROUTE_LEVEL)

# violations left by the router: its report must exist and list nothing
if {![file exists $::env(ROUTE_DRC_REPORT)]} {
  puts "FAIL $level route: no router report at $::env(ROUTE_DRC_REPORT)"
  exit 1
}
set violations [file size $::env(ROUTE_DRC_REPORT)]

# signal nets with two or more pins and no wire
read_db $::env(ROUTE_ODB)
set block [ord::get_db_block]
set unrouted {}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} continue
  incr nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

# router violations may stand in the open items; unrouted nets never
set key ${level}_routed_drc
set listed 0
set handle [open signoff/pending]
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] eq $key} {
    set listed 1
  }
}
close $handle

set failed 0
if {$violations > 0 && !$listed} {
  puts "FAIL $level route: the router's report lists violations ($::env(ROUTE_DRC_REPORT)), not listed in signoff/pending"
  set failed 1
}
if {$violations == 0 && $listed} {
  puts "FAIL $level route: $key is listed in signoff/pending but the router left no violation"
  set failed 1
}
if {[llength $unrouted]} {
  puts "FAIL $level route: [llength $unrouted] of $nets signal nets have no wire: [lrange $unrouted 0 9]"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "$level route: no router violation, $nets signal nets routed"
