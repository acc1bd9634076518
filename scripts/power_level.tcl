# typical corner, every threshold voltage, then the macros
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend cell_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]] 0]
    read_liberty [lindex $cell_libs end]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_256x256.lib
if {[info exists ::env(POWER_BLOCK_LIB)]} {
  read_liberty $::env(POWER_BLOCK_LIB)
}

read_db $::env(POWER_ODB)
set block [ord::get_db_block]

# wires
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
} else {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source flow/scripts/common_rc.tcl
  estimate_parasitics -placement
}

# No clock is defined: the timer would give every pin of a clock network the full
# clock rate, while the simulated activity of the gated clocks is what counts here.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]

# clock trees, from the clock ports through buffers, inverters and clock gates
set queue {}
foreach port $::env(POWER_CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}
if {![llength $queue]} {
  puts "FAIL power: none of the clock ports $::env(POWER_CLOCK_PORTS) is connected"
  exit 1
}
set clock_nets [dict create]
set clock_gates {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $clock_nets $net]} continue
  dict set clock_nets $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {!([string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK") && ![regexp {^(BUF|INV|CKINV|HB)} $name]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# every clock pin of the Liberty views must hang on these trees
set off_tree {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set port [[sta::db_to_sta_pin $iterm] liberty_port]
    if {$port eq "NULL" || ![get_property $port is_clock]} continue
    if {[$iterm getNet] eq "NULL" || ![dict exists $clock_nets [$iterm getNet]]} {
      lappend off_tree "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $off_tree]} {
  puts "FAIL power: [llength $off_tree] clock pins lie off the trees from $::env(POWER_CLOCK_PORTS), first [lindex $off_tree 0]"
  exit 1
}

# net classes: clock trees, clock-gate enables, register outputs and the rest
set net_class [dict create]
dict for {net _} $clock_nets {
  dict set net_class $net clock
}
foreach inst $clock_gates {
  foreach pin {ENA SE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && ![dict exists $net_class $net]} {
      dict set net_class $net enable
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![dict exists $net_class $net]} {
      dict set net_class $net register
    }
  }
}
set class_size [dict create clock 0 enable 0 register 0]
dict for {net class} $net_class {
  dict incr class_size $class
}
puts "classes: [dict get $class_size clock] clock nets, [dict get $class_size enable] clock-gate enables and\
  [dict get $class_size register] register outputs of [llength [$block getNets]] nets, [llength $clock_gates] clock gates"

# A level placed without a clock tree has clock nets of thousands of pins, whose
# slews of several ns would inflate the power of every clock pin. Each pin of such
# a net is given the ideal slew instead.
if {[info exists ::env(POWER_IDEAL_CLOCK_SLEW)]} {
  set clock_pins {}
  foreach net [dict keys $clock_nets] {
    foreach iterm [$net getITerms] {
      lappend clock_pins [sta::db_to_sta_pin $iterm]
    }
  }
  set_assigned_transition $::env(POWER_IDEAL_CLOCK_SLEW) $clock_pins
  set slew [get_property [lindex $clock_pins end] slew_max]
  if {![string is double -strict $slew] || abs($slew - $::env(POWER_IDEAL_CLOCK_SLEW)) > 0.01} {
    puts "FAIL power: a clock pin reads a slew of '$slew' after the ideal one was set"
    exit 1
  }
  puts "ideal slew of $::env(POWER_IDEAL_CLOCK_SLEW) ps on [llength $clock_pins] pins of [dict size $clock_nets] clock nets"
}

# standard cells, macros and their signal pins
set cells {}
set macros {}
set pin_total 0
set probe ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    lappend macros [sta::db_to_sta_inst $inst]
  } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    lappend cells [sta::db_to_sta_inst $inst]
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      incr pin_total
      if {$probe eq ""} {
        set probe [sta::db_to_sta_pin $iterm]
      }
    }
  }
}
if {![llength $cells]} {
  puts "FAIL power: no standard cell in $::env(POWER_ODB)"
  exit 1
}

# the unit of -density, read back from a pin in transitions per second
set_power_activity -pins $probe -density 1.0 -duty 0.5
set per_second [lindex [get_property $probe activity] 0]
if {![string is double -strict $per_second] || $per_second <= 0} {
  puts "FAIL power: activity of a pin reads back as '[get_property $probe activity]'"
  exit 1
}

# nets of the wanted scopes, unescaped
proc read_scopes {file scopes} {
  set wanted [dict create]
  foreach scope $scopes {
    dict set wanted [split $scope /] [dict create]
  }
  set path {}
  set duration 0
  set timescale ""
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} continue
    if {[regexp {^\(TIMESCALE (.*)\)} $line -> timescale]} continue
    if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
      lappend path [regsub -all {\\(.)} $name {\1}]
      continue
    }
    if {$line eq "(NET"} {
      lappend path ""
      continue
    }
    if {$line eq ")"} {
      set path [lrange $path 0 end-1]
      continue
    }
    if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)} $line -> name t0 t1 tx tc]} {
      set scope [lrange $path 0 end-1]
      if {[dict exists $wanted $scope]} {
        dict set wanted $scope [regsub -all {\\(.)} $name {\1}] [list $t0 $t1 $tx $tc]
      }
    }
  }
  close $handle
  if {[scan $timescale "%d %s" count unit] != 2 || ![dict exists {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]} {
    error "no timescale in $file"
  }
  set seconds [expr {$duration * $count * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
  return [list $seconds $wanted]
}

# count of a class, its summed share of time in X, and its nets with any X time
proc add_to_class {class name share tx} {
  incr ::class_count($class)
  set ::class_x_sum($class) [expr {$::class_x_sum($class) + $share}]
  if {$tx > 0} {
    lappend ::class_x_names($class) [list $share $name]
  }
}

set result [open $::env(POWER_RESULT) w]
puts $result "corner [lindex $cell_libs 0]"
foreach {run saif} $::env(POWER_RUNS) {
  set scopes [dict values $::env(POWER_SCOPES)]
  if {[catch {read_scopes $saif $scopes} parsed]} {
    puts "FAIL power: $parsed"
    exit 1
  }
  lassign $parsed seconds nets_by_scope
  if {$seconds <= 0} {
    puts "FAIL power: $saif covers no time"
    exit 1
  }

  foreach {label scope} $::env(POWER_SCOPES) {
    set nets [dict get $nets_by_scope [split $scope /]]
    if {![dict size $nets]} {
      puts "FAIL power: no net of $scope in $saif"
      exit 1
    }

    # activity of each net on all its pins
    # Time in X counts as steady, since the unknown nets are registers not yet loaded
    # and the logic behind them.
    set annotated 0
    set missing 0
    set x_time 0.0
    set x_nets 0
    foreach class {clock enable register other} {
      set ::class_count($class) 0
      set ::class_x_sum($class) 0.0
      set ::class_x_names($class) {}
    }
    set seen [dict create]
    dict for {name values} $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        if {[incr missing] <= 10} {
          puts "$label $run: no net $name in the database"
        }
        continue
      }
      lassign $values t0 t1 tx tc
      set known [expr {$t0 + $t1}]
      set duty [expr {$known > 0 ? double($t1) / $known : 0.5}]
      set density [expr {$tc / $seconds / $per_second}]
      set share [expr {double($tx) / max(1, $known + $tx)}]
      set x_time [expr {$x_time + $share}]
      if {$known == 0} {
        incr x_nets
      }
      set class [expr {[dict exists $net_class $net] ? [dict get $net_class $net] : "other"}]
      dict set seen $net 1
      add_to_class $class $name $share $tx
      set pins [lmap iterm [$net getITerms] {sta::db_to_sta_pin $iterm}]
      if {[llength $pins]} {
        set_power_activity -pins $pins -density $density -duty $duty
        incr annotated [llength $pins]
      }
    }
    set pin_share [expr {double($annotated) / $pin_total}]
    set x_share [expr {$x_time / [dict size $nets]}]

    # clock nets and enables that the simulation names after a port, or not at all
    set absent [dict create clock {} enable {}]
    dict for {net class} $net_class {
      if {$class eq "register" || [dict exists $seen $net]} continue
      set found 0
      foreach bterm [$net getBTerms] {
        if {[dict exists $nets [$bterm getName]]} {
          lassign [dict get $nets [$bterm getName]] t0 t1 tx tc
          add_to_class $class [$bterm getName] [expr {double($tx) / max(1, $t0 + $t1 + $tx)}] $tx
          set found 1
          break
        }
      }
      if {!$found} {
        dict lappend absent $class [$net getName]
      }
    }
    dict for {class names} $absent {
      if {[llength $names]} {
        puts "$label $run: [llength $names] $class nets have no activity, first [lindex $names 0]"
      }
    }

    # power of each standard cell and of the macros
    set report [file rootname $::env(POWER_RESULT)]_${label}_${run}.txt
    report_power -instances $cells -digits 6 > $report
    set totals {0.0 0.0 0.0}
    set rows 0
    set handle [open $report]
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+$} $line -> internal switching leakage total]
          && [string is double -strict $internal] && [string is double -strict $total]} {
        lset totals 0 [expr {[lindex $totals 0] + $internal}]
        lset totals 1 [expr {[lindex $totals 1] + $switching}]
        lset totals 2 [expr {[lindex $totals 2] + $leakage}]
        incr rows
      }
    }
    close $handle
    if {$rows != [llength $cells]} {
      puts "FAIL power: $rows rows of power for [llength $cells] cells in $report"
      exit 1
    }
    set macro_power 0.0
    if {[llength $macros]} {
      report_power -instances $macros -digits 6 > $report.macros
      set handle [open $report.macros]
      foreach line [split [read $handle] \n] {
        if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+\S+$} $line -> total] && [string is double -strict $total]} {
          set macro_power [expr {$macro_power + $total}]
        }
      }
      close $handle
    }

    puts $result [format "power %s %s %.6e %.6e %.6e %.6e %.4f %.4f %d %d %.9e" $label $run \
      {*}$totals $macro_power $pin_share $x_share $x_nets $missing $seconds]
    foreach class {clock enable register other} {
      set count $::class_count($class)
      set worst [lrange [lmap pair [lsort -real -decreasing -index 0 $::class_x_names($class)] {lindex $pair 1}] 0 4]
      puts $result [format "class %s %s %s %d %.6f %d %d %s" $label $run $class $count \
        [expr {$count ? $::class_x_sum($class) / $count : 0.0}] [llength $::class_x_names($class)] \
        [expr {[dict exists $absent $class] ? [llength [dict get $absent $class]] : 0}] [join $worst]]
    }
    puts [format "%s %s: %.3f mW of standard cells, %.1f%% of the pins annotated, %d nets missing, %.2f%% of net time in X" \
      $label $run [expr {1e3 * ([lindex $totals 0] + [lindex $totals 1] + [lindex $totals 2])}] \
      [expr {100 * $pin_share}] $missing [expr {100 * $x_share}]]
  }
}
close $result
