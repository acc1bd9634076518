lassign $argv design out_dir threads
set sources [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count $threads

# slow corner, RVT first, then LVT; macros last since the first file sets the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_256x256.lib

# wires
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/fakeregfile_128x64.lef
read_lef -library $platform/lef/fakeram7_256x256.lef
flow_source $platform/setRC.tcl

# cells kept out
# flops without a scan twin are barred, since layout swaps every flop for SDFH
set_dont_use {
  DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# design
read_rtl -top $design -include rtl {*}$sources
if {$design eq "lovat_mbe"} {
  read_rtl -blackbox mbe_slice
  set_reset_inputs {rst_n axil_rst_n}
} else {
  set_reset_inputs rst_n
}

# lanes and banks keep their instance path in cell names; the floorplan sizes their channels by it
if {$design eq "mbe_slice"} {
  set_keep_hierarchy -across {mbe_lane mbe_bank}
}

# register rules
# registers pair by name with the RTL and keep their polarity, so that
# equivalence and the rtl check in sign-off see the same flops
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R

read_sdc -read_dir /opt/signoff constraints/$design.sdc

synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/$design.v
write_hints $out_dir/hints

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
