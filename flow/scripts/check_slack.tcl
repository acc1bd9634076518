set level $::env(SLACK_LEVEL)
set stage $::env(SLACK_STAGE)

# libraries of the slow corner, then the macros
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
if {[info exists ::env(SLACK_BLOCK_LIB)] && [file exists $::env(SLACK_BLOCK_LIB)]} {
  read_liberty $::env(SLACK_BLOCK_LIB)
}

# a routed database is timed with its extracted parasitics and its built clock tree,
# a placed one with estimated wires and ideal clocks
read_db $::env(SLACK_ODB)
set ::env(PLATFORM_DIR) $platform
source flow/scripts/common_rc.tcl
set routed [info exists ::env(SLACK_SPEF)]
if {$routed} {
  read_spef $::env(SLACK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SLACK_SDC)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(SLACK_SETTINGS)]} {
    source $::env(SLACK_SETTINGS)
  }
} else {
  read_sdc $::env(SLACK_SDC)
  estimate_parasitics -placement
}

# open items
set pending {}
set handle [open signoff/pending]
foreach line [split [read $handle] \n] {
  lappend pending [lindex $line 0]
}
close $handle

# setup always; hold only once the clock tree is built
set checks [list setup max]
if {$routed} {
  lappend checks hold min
}
set failures 0
foreach {check corner_side} $checks {
  set key ${level}_${stage}_${check}
  set wns [sta::format_time [sta::worst_slack_cmd $corner_side] 2]
  set tns [sta::format_time [sta::total_negative_slack_cmd $corner_side] 2]
  if {![string is double -strict $wns] || ![string is double -strict $tns]} {
    puts "FAIL $key: no slack was computed"
    incr failures
    continue
  }
  set listed [expr {$key in $pending}]
  set figures [format "WNS %.1f ps, TNS %.1f ps" $wns $tns]

  # a miss must stand in the open items, and an item that no longer fails must go
  if {$wns < 0 && !$listed} {
    puts "FAIL $key: $figures, not listed in signoff/pending"
    incr failures
  } elseif {$wns >= 0 && $listed} {
    puts "FAIL $key: listed in signoff/pending but $figures"
    incr failures
  } else {
    puts "$key: $figures[expr {$listed ? ", listed as open" : ""}]"
  }
}
if {$failures} {
  exit 1
}
