set level $::env(SLACK_LEVEL)
set stage $::env(SLACK_STAGE)
set key ${level}_${stage}_setup

# libraries of the slow corner, then the macros
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
if {[info exists ::env(SLACK_BLOCK_LIB)] && [file exists $::env(SLACK_BLOCK_LIB)]} {
  read_liberty $::env(SLACK_BLOCK_LIB)
}

read_db $::env(SLACK_ODB)
read_sdc $::env(SLACK_SDC)
set ::env(PLATFORM_DIR) $platform
source flow/scripts/common_rc.tcl
estimate_parasitics -placement

# slack in the libraries' unit, picoseconds
set wns [sta::format_time [sta::worst_slack_cmd max] 2]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 2]
if {![string is double -strict $wns] || ![string is double -strict $tns]} {
  puts "FAIL $key: no slack was computed"
  exit 1
}
set wns_ps [format %.1f $wns]
set tns_ps [format %.1f $tns]

# a miss must stand in the open items, and an item that no longer fails must go
set listed 0
set handle [open signoff/pending]
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] eq $key} {
    set listed 1
  }
}
close $handle

if {$wns < 0 && !$listed} {
  puts "FAIL $key: WNS $wns_ps ps, TNS $tns_ps ps, not listed in signoff/pending"
  exit 1
}
if {$wns >= 0 && $listed} {
  puts "FAIL $key: listed in signoff/pending but WNS is $wns_ps ps"
  exit 1
}
puts "$key: WNS $wns_ps ps, TNS $tns_ps ps[expr {$listed ? ", listed as open" : ""}]"
