# scan chains by location
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops [list $inst {*}[$inst getLocation]]
}
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
if {$length > $::env(SCAN_CHAIN_LIMIT)} {
  error "scan stitch: $count flops need chains of $length, over the limit of $::env(SCAN_CHAIN_LIMIT)"
}

# one path through all flops, in horizontal bands whose direction alternates,
# cut into chains of equal length so that each chain covers a compact area
set core [$block getCoreArea]
set bands [expr {4 * $chains}]
set band_height [expr {double([$core dy]) / $bands}]
set path {}
for {set band 0} {$band < $bands} {incr band} {
  set low [expr {[$core yMin] + $band * $band_height}]
  set members {}
  foreach flop $flops {
    set y [lindex $flop 2]
    if {$y >= $low && ($y < $low + $band_height || $band == $bands - 1)} {
      lappend members $flop
    }
  }
  set order [expr {$band % 2 ? "-decreasing" : "-increasing"}]
  lappend path {*}[lsort -integer $order -index 1 $members]
}
if {[llength $path] != $count} {
  error "scan stitch: [llength $path] of $count flops lie in the core"
}

proc ::output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# a driver left with no load goes, and so does the driver of its input after it
proc ::remove_dead_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set pins [$net getITerms]
  if {[llength $pins] == 1 && [[lindex $pins 0] isOutputSignal]} {
    set inst [[lindex $pins 0] getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      ::remove_dead_driver $input
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Where SCAN_OUT_BUFFER names a buffer, each scan output gets one of its own beside
# the chain's last flop, since that flop's output can feed logic as well.
set buffer_master NULL
if {[info exists ::env(SCAN_OUT_BUFFER)]} {
  set buffer_master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
  if {$buffer_master eq "NULL"} {
    error "scan stitch: no cell $::env(SCAN_OUT_BUFFER)"
  }
}

# chain i runs from scan_in to scan_out at port bit SCAN_FIRST_CHAIN + i; ASAP7 scan flops
# have QN only, so each stage inverts
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $path [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set bit [expr {$::env(SCAN_FIRST_CHAIN) + $chain}]
  set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
  foreach flop $members {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [::output_net $block $inst]
  }

  # the RTL ties the scan output low
  # Its net can feed tied inputs too; those keep it under a name of its own, since a
  # net that kept the port's name is taken for the port by readers of the DEF.
  set port [$block findBTerm "scan_out\[$bit\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL" && [$tied getName] eq [$port getName]} {
    $tied rename "scan_out_${bit}_tied"
  }
  if {$buffer_master eq "NULL"} {
    $port connect $previous
  } else {
    set port_net [odb::dbNet_create $block [$port getName]]
    $port connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $previous
      } elseif {[$pin isOutputSignal]} {
        $pin connect $port_net
      }
    }
    $buffer setLocation {*}[[lindex $members end 0] getLocation]
    $buffer setPlacementStatus PLACED
  }
  ::remove_dead_driver $tied
  puts "scan stitch: chain $bit has [llength $members] flops"
}
if {$buffer_master ne "NULL"} {
  global_connect
}
