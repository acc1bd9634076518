# the level, from an odb or from a DEF and its LEF files
set database $::env(CENSUS_DATABASE)
if {[file extension $database] eq ".def"} {
  foreach lef $::env(CENSUS_LEFS) {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set result [open $::env(CENSUS_RESULT) w]

# standard cells by threshold voltage
set counts [dict create cells 0 unplaced 0 R 0 L 0 SL 0 other 0]
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  if {![$inst isPlaced]} {
    dict incr counts unplaced
    continue
  }
  dict incr counts cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend flops $inst
  }
}
puts $result "cells [dict get $counts cells] unplaced [dict get $counts unplaced]"
puts $result "vt R [dict get $counts R] L [dict get $counts L] SL [dict get $counts SL] other [dict get $counts other]"

# clock gating
# A net is gated when the way back from it to a port passes a clock gate. Buffers and
# inverters are passed through, and any other driver ends the way as ungated.
set ::gating [dict create]
proc ::gated {net} {
  if {[dict exists $::gating $net]} {
    return [dict get $::gating $net]
  }
  set verdict [expr {[llength [$net getBTerms]] ? "port" : "undriven"}]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      set verdict gate
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
      set verdict logic
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set verdict [::gated [$input getNet]]
        }
      }
    } else {
      set verdict logic
    }
  }
  dict set ::gating $net $verdict
  return $verdict
}

proc ::clock_verdict {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return undriven
  }
  return [::gated [$iterm getNet]]
}

set tally [dict create gate 0 port 0 logic 0 undriven 0 sync 0 noclock 0]
set sync_pattern $::env(CENSUS_SYNC)
foreach inst $flops {
  set clock_pin ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK CK}} {
      set clock_pin [$mterm getName]
    }
  }
  if {[string match $sync_pattern [$inst getName]]} {
    dict incr tally sync
  } elseif {$clock_pin eq ""} {
    dict incr tally noclock
    puts "flop [$inst getName] has no clock pin"
  } else {
    set verdict [::clock_verdict $inst $clock_pin]
    dict incr tally $verdict
    if {$verdict eq "undriven"} {
      puts "flop [$inst getName] has an undriven clock"
    }
  }
}
puts $result "flops [llength $flops] gated [dict get $tally gate] port [dict get $tally port] logic [dict get $tally logic] sync [dict get $tally sync] undriven [expr {[dict get $tally undriven] + [dict get $tally noclock]}]"

# hardened blocks, with the verdict of their clock pin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $::env(CENSUS_BLOCKS)} {
    puts $result "block [$inst getName] [$master getName] [::clock_verdict $inst clk]"
  }
}
close $result
