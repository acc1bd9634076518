# swap flops for scan flops
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net scan_en"
}

# a flop is replaced by a new instance of its twin, since the twin has two pins more;
# flops with an asynchronous reset (the reset synchronizers) have no twin and stay out
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [regsub {^DFFHQNx([123])_} [$master getName] {SDFHx\1_}]
  if {$twin_name eq [$master getName]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin $twin_name"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_flop"
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# test enable of inferred clock gates
# synthesis ties SE of the gates that it infers low; in shift every gate must pass the clock
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  incr gates
}
puts "scan swap: $swapped flops replaced by scan flops, $gates clock gates take scan_en"
