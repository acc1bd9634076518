read_db $::env(TRACE_ODB)
set block [ord::get_db_block]

# chains of hardened blocks, traced before: master, in bit, out bit, length, inversions
set block_chains [dict create]
if {[info exists ::env(TRACE_BLOCK_TABLE)]} {
  set handle [open $::env(TRACE_BLOCK_TABLE)]
  foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "chain"} {
      lassign $line - in out length inversions
      dict set block_chains $::env(TRACE_BLOCK_MASTER) $in [list $out $length $inversions]
    }
  }
  close $handle
}

# The stages that a net reaches through buffers and inverters, with the inversions on
# the way. A stage is a scan flop's SI, a block's scan_in bit or a scan_out port.
proc ::stages {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
      lappend found [list port $bit $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend found [list block $inst $bit $inversions]
      }
    } elseif {[string match SDFH* [$master getName]]} {
      if {$pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName] -> kind]} {
      set step [expr {$kind in {INV CKINV} ? 1 : 0}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[::stages [$output getNet] [expr {$inversions + $step}]]
        }
      }
    }
  }
  return $found
}

# chains from each scan_in bit
set bits {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    lappend bits $bit
  }
}
set bits [lsort -integer $bits]
if {![llength $bits]} {
  puts "FAIL scan trace: no scan_in port in $::env(TRACE_ODB)"
  exit 1
}

set result [open $::env(TRACE_RESULT) w]
set faults 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
foreach bit $bits {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set length 0
  set inversions 0
  set own 0
  set through {}
  set seen [dict create]
  set out ""
  while {$out eq ""} {
    if {$net eq "NULL"} {
      puts "FAIL scan trace: chain $bit is open after $length flops"
      incr faults
      break
    }
    set next [::stages $net 0]
    if {[llength $next] != 1} {
      puts "FAIL scan trace: chain $bit reaches [llength $next] scan stages after $length flops"
      incr faults
      break
    }
    lassign [lindex $next 0] kind object
    set inversions [expr {$inversions + [lindex $next 0 end]}]
    if {$kind eq "port"} {
      set out $object
    } elseif {$kind eq "flop"} {
      if {[dict exists $seen $object]} {
        puts "FAIL scan trace: chain $bit loops at [$object getName]"
        incr faults
        break
      }
      dict set seen $object 1
      incr length
      incr own
      incr inversions
      set net [[$object findITerm QN] getNet]
    } else {
      set master [[$object getMaster] getName]
      set in [lindex $next 0 2]
      if {![dict exists $block_chains $master $in]} {
        puts "FAIL scan trace: chain $bit enters [$object getName] at scan_in\[$in\], whose chain is not known"
        incr faults
        break
      }
      lassign [dict get $block_chains $master $in] block_out block_length block_inversions
      incr length $block_length
      incr inversions $block_inversions
      lappend through "[$object getName]:$in"
      set net [[$object findITerm "scan_out\[$block_out\]"] getNet]
    }
  }
  if {$out ne ""} {
    puts $result "chain $bit $out $length $inversions $own [join [concat top $through] ,]"
    incr chained $own
  }
}
close $result
puts "scan trace: [llength $bits] chains, $chained of $scan_flops scan flops of this level in them"
if {$faults} {
  exit 1
}
