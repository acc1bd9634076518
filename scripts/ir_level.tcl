read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# layer resistances
# Ohms a square and a cut, as in the grid runs: the platform's per-micron values
# at the least width, with M8 and M9 at the value of M7. The solver reads these
# from the technology. The platform's per-micron values (set_layer_rc), with no
# sheet resistance on the layers, gave a drop some 20,000 times too small.
set ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# outline, blocks and macros, for the map
set handle [open $::env(IR_OUT)/blocks.txt w]
set die [$block getDieArea]
puts $handle [format "die %.4f %.4f %.4f %.4f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  puts $handle [format "block %s %s %s %.4f %.4f %.4f %.4f %.4f %.4f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $handle

# bumps
# the top's array, VDD in the south-west and the nets alternating, each bump a
# source of its pad's size
if {[info exists ::env(IR_SOURCE_PITCH)]} {
  set ::env(BUMP_PITCH) $::env(IR_SOURCE_PITCH)
  source [file dirname [info script]]/../flow/scripts/top_bump_array.tcl
  foreach net_name {VDD VSS} parity {0 1} {
    set level [expr {$net_name eq "VDD" ? $::env(IR_SUPPLY) : 0.0}]
    set handle [open $::env(IR_OUT)/$net_name.vsrc w]
    for {set column 0} {$column < $bump_columns} {incr column} {
      for {set row 0} {$row < $bump_rows} {incr row} {
        if {($column + $row) % 2 == $parity} {
          puts $handle [format "%.3f, %.3f, %g, %g" [expr {$bump_x0 + $column * $bump_pitch}] \
            [expr {$bump_y0 + $row * $bump_pitch}] $::env(IR_SOURCE_PAD) $level]
        }
      }
    }
    close $handle
  }
}

# one solve a rail for each set of powers
# IR_CASES pairs a label with a file of "name watts" lines. Macros take their
# stated power from IR_MACRO_W by master, and all else draws nothing.
foreach {label powers} $::env(IR_CASES) {
  set total 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set watts 0.0
    if {[dict exists $::env(IR_MACRO_W) $master]} {
      set watts [dict get $::env(IR_MACRO_W) $master]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
  }
  set handle [open $powers]
  while {[gets $handle line] >= 0} {
    lassign $line name watts
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      puts "FAIL ir: no instance $name of $powers in $::env(IR_ODB)"
      exit 1
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
  }
  close $handle
  puts [format "ir power %s %.6e" $label $total]

  foreach net_name {VDD VSS} {
    set level [expr {$net_name eq "VDD" ? $::env(IR_SUPPLY) : 0.0}]
    set_pdnsim_net_voltage -net $net_name -voltage $level
    set sources {}
    if {[info exists ::env(IR_SOURCE_PITCH)]} {
      set sources [list -vsrc $::env(IR_OUT)/$net_name.vsrc]
    }
    analyze_power_grid -net $net_name {*}$sources -voltage_file $::env(IR_OUT)/${label}_${net_name}.csv
  }
}
