set_thread_count $::env(ECO_THREADS)
set out_dir $::env(ECO_OUT_DIR)
file mkdir $out_dir

# slow corner, with the slices' routed view
set ::env(TIMING_CORNERS) slow
source $::env(SCRIPTS)/slice_corners.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_liberty -corner slow $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty -corner slow $::env(ECO_SLICE_LIB)

# released layout, its parasitics and the changed engine's constraints
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
read_spef $::env(ECO_START_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set ::env(PLATFORM_DIR) $platform
source $::env(SCRIPTS)/common_rc.tcl
source $::env(TIMING_SETTINGS)
puts "eco: start worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"

# fillers come out, and go back once the changed nets are routed
set filler_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [lsearch $filler_masters [$master getName]] < 0} {
    lappend filler_masters [$master getName]
  }
}
remove_fillers

# routing layers and capacity, as the top's own routing
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
foreach layer {M3 M5 M7} {
  set_global_routing_layer_adjustment $layer 0.10
}
global_route -start_incremental

# the patch
source $::env(ECO_PLAN)
set touched [dict create]
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}

proc eco_net {kind name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {$kind eq "db"} {
      error "eco: net $name of the released layout is missing"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

proc eco_place {inst x y} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
}

# new registers: scan flops on the clock leaf and scan enable of a neighbour
set scan_enable_net [$block findNet scan_en]
foreach entry $eco_new_registers {
  lassign $entry name master_name x y outputs peer_name
  set master [$db findMaster $master_name]
  # the released registers keep their bus brackets escaped in their names, so that the
  # netlist and parasitics writers treat them as part of the name; a new one must too
  set name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco: register $name exists already"
  }
  eco_place $inst $x $y
  foreach {pin net_name} $outputs {
    eco_attach $inst $pin [eco_net new $net_name]
  }
  set peer [$block findInst $peer_name]
  eco_attach $inst CLK [[$peer findITerm CLK] getNet]
  eco_attach $inst SE [[$peer findITerm SE] getNet]
  puts "eco: register $name ($master_name) at $x $y, clock of $peer_name"
}

# new gates of the changed cones
foreach entry $eco_cells {
  lassign $entry name master_name x y pins
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  eco_place $inst $x $y
  foreach {pin source} $pins {
    eco_attach $inst $pin [eco_net {*}$source]
  }
}
foreach entry $eco_register_inputs {
  lassign $entry name pin source
  eco_attach [$block findInst $name] $pin [eco_net {*}$source]
}

# changed registers take their new cones, and the chains their new members
foreach entry [concat $eco_rewires $eco_scan_links] {
  if {[llength $entry] == 3} {
    lassign $entry name pin source
  } else {
    lassign $entry name source
    set pin SI
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: register $name is missing"
  }
  eco_attach $inst $pin [eco_net {*}$source]
}

# logic that nothing reads any more
set removed 0
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name to remove is missing"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
set orphans 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr orphans
  }
}
global_connect
puts "eco: [llength $eco_new_registers] registers and [llength $eco_cells] gates added, $removed cells removed, $orphans nets removed"

# every driven net has loads and every load a driver
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || $loads == 0} {
    error "eco: net $name has $drivers drivers and $loads loads"
  }
}

# only the new cells move into place
proc eco_hold_start {status} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_insts [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
    }
  }
}
eco_hold_start LOCKED
detailed_placement
eco_hold_start PLACED
check_placement

# clock path slew on the top's trees
# Timing keeps the released parasitics, so that only the new nets are estimated
# (as ideal wires until they are routed).
set ::eco_clock_slew_limit $::env(ECO_CLOCK_SLEW_LIMIT)
source $::env(SCRIPTS)/eco_clock_slew.tcl
foreach name $::eco_clock_nets {
  dict set touched $name 1
}

# timing of the changed paths, then setup and hold repair on what misses
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_*]] -format end -group_path_count 10
eco_hold_start LOCKED
repair_timing -setup -hold -setup_margin 0 -hold_margin 0.005 -skip_pin_swap -skip_gate_cloning
detailed_placement
eco_hold_start PLACED
check_placement

# new and moved cells, and the nets whose pins changed or moved
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} continue
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
puts "eco: $added cells added in all, $rerouted nets to route again"

# routing, antennas and fill
detailed_route -output_drc $out_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 64 -verbose 1
set violations [check_antennas -report_file $out_dir/eco_antenna.rpt]
puts "eco: $violations antenna violations after routing"
filler_placement $filler_masters
global_connect
check_placement

# saved as the routed stage of the changed engine's own flow
write_db $out_dir/5_route.odb
file copy -force $::env(ECO_SDC) $out_dir/5_route.sdc
estimate_parasitics -placement
puts "eco: end worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps (placement estimate)"
