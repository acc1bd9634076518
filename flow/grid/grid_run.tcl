package require csv

foreach lef $::env(GRID_LEFS) {
  read_lef $lef
}
read_def $::env(GRID_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(GRID_OUT)

# resistances
# ohms a square and a cut, from the platform's per-micron values at the least
# width, with m8 and m9, which it leaves out, at the value of m7
set ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# uniform rows
# the logic is taken out, placed or not, and the rows are filled anew around
# the taps, so that every cell in rows stands for the same power per area
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ne "CORE_WELLTAP" && ![string match ENDCAP* [$master getType]]} {
    odb::dbInst_destroy $inst
  }
}
filler_placement $::env(GRID_FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

proc area_of {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

# loads
# the memories draw their stated power wherever they sit, inside a block too.
# All other area draws one density of logic power, either given as such or left
# over from a total density over the die. The cells in rows also carry the share
# of the halos and margins beside them, so that no area is lost.
set die_area [area_of [$block getDieArea]]
set memory_w 0.0
set memory_area 0.0
set held_area 0.0
set cell_area 0.0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $::env(GRID_MACRO_MW) $name]} {
    set memory_w [expr {$memory_w + 1e-3 * [dict get $::env(GRID_MACRO_MW) $name]}]
    set memory_area [expr {$memory_area + [area_of [$inst getBBox]]}]
    set held_area [expr {$held_area + [area_of [$inst getBBox]]}]
  } elseif {[dict exists $::env(GRID_BLOCK_MACROS) $name]} {
    set inner_w 0.0
    set inner_area 0.0
    dict for {inner count} [dict get $::env(GRID_BLOCK_MACROS) $name] {
      set inner_master [[ord::get_db] findMaster $inner]
      set inner_w [expr {$inner_w + $count * 1e-3 * [dict get $::env(GRID_MACRO_MW) $inner]}]
      set inner_area [expr {$inner_area + $count * [$inner_master getWidth] * double([$inner_master getHeight]) / $dbu / $dbu}]
    }
    dict set blocks [$inst getName] [list $inner_w $inner_area]
    set memory_w [expr {$memory_w + $inner_w}]
    set memory_area [expr {$memory_area + $inner_area}]
    set held_area [expr {$held_area + [area_of [$inst getBBox]]}]
  } elseif {[$master isCore] || [$master getType] eq "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [area_of [$inst getBBox]]}]
  }
}
if {$::env(GRID_LOAD) eq "die"} {
  set density [expr {($::env(GRID_DENSITY) * 1e-6 * $die_area - $memory_w) / ($die_area - $memory_area)}]
} else {
  set density [expr {$::env(GRID_DENSITY) * 1e-6}]
}
if {$density <= 0} {
  utl::error FLW 920 "the memories alone exceed $::env(GRID_DENSITY) W/mm2 over the die"
}
set cell_density [expr {$density * ($die_area - $held_area) / $cell_area}]

set sum 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $::env(GRID_MACRO_MW) $name]} {
    set power [expr {1e-3 * [dict get $::env(GRID_MACRO_MW) $name]}]
  } elseif {[dict exists $blocks [$inst getName]]} {
    lassign [dict get $blocks [$inst getName]] inner_w inner_area
    set power [expr {$inner_w + $density * ([area_of [$inst getBBox]] - $inner_area)}]
  } elseif {[$master isCore] || [$master getType] eq "CORE_WELLTAP"} {
    set power [expr {$cell_density * [area_of [$inst getBBox]]}]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set sum [expr {$sum + $power}]
}

set report [open $::env(GRID_OUT)/report.txt w]
proc say {line} {
  upvar report report
  puts $line
  puts $report $line
}
say [format "die %.0f um2, memories %.1f mW, logic %.2f W/mm2" $die_area [expr {1e3 * $memory_w}] [expr {1e6 * $density}]]
say [format "load %.1f mW, %.2f W/mm2 over the die" [expr {1e3 * $sum}] [expr {1e6 * $sum / $die_area}]]

# static drop
# the design's supply pins are the sources, which at the top are the bump feed
# points and in a block the pins that its parent joins. Each run takes one
# supply voltage, since a second solve in the same run does not start from the
# new source voltage.
set failed 0
set volts $::env(GRID_SUPPLY)
foreach net_name {VDD VSS} {
  set level [expr {$net_name eq "VDD" ? $volts : 0.0}]
  set_pdnsim_net_voltage -net $net_name -voltage $level
  set stem $::env(GRID_OUT)/${net_name}
  analyze_power_grid -net $net_name -voltage_file $stem.voltage.csv \
    -enable_em -em_outfile $stem.current.csv
  set worst -1
  set stream [open $stem.voltage.csv]
  set columns [::csv::split [gets $stream]]
  set at_instance [lsearch $columns Instance]
  set at_x [lsearch -glob $columns "X*"]
  set at_y [lsearch -glob $columns "Y*"]
  set at_voltage [lsearch $columns Voltage]
  set by_kind {}
  while {[gets $stream line] >= 0} {
    set row [::csv::split $line]
    set drop [expr {abs([lindex $row $at_voltage] - $level)}]
    set inst [$block findInst [lindex $row $at_instance]]
    set kind cells
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      set kind [[$inst getMaster] getName]
    }
    if {![dict exists $by_kind $kind] || $drop > [dict get $by_kind $kind]} {
      dict set by_kind $kind $drop
    }
    if {$drop > $worst} {
      set worst $drop
      set where [list [lindex $row $at_instance] [lindex $row $at_x] [lindex $row $at_y]]
    }
  }
  close $stream
  set share [expr {100 * $worst / $volts}]
  if {$share > $::env(GRID_LIMIT_PCT)} {
    set failed 1
  }
  say [format "%s at %.2f V: worst drop %.2f mV, %.3f%% (limit %.2f%%) at %s (%s, %s)" \
    $net_name $volts [expr {1e3 * $worst}] $share $::env(GRID_LIMIT_PCT) {*}$where]
  dict for {kind drop} $by_kind {
    say [format "  %-20s %.2f mV, %.3f%%" $kind [expr {1e3 * $drop}] [expr {100 * $drop / $volts}]]
  }
}

close $report
if {$failed} {
  puts "grid run: drop over the limit"
  exit 1
}
