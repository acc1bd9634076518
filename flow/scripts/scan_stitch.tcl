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
  set port [$block findBTerm "scan_out\[$bit\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach pin [$tied getITerms] {
      if {[[$pin getMTerm] getIoType] eq "OUTPUT" && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy [$pin getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  puts "scan stitch: chain $bit has [llength $members] flops"
}
