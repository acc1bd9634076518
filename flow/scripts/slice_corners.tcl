# libraries of the corners named in TIMING_CORNERS
# The register file macros have a typical view alone, which every corner takes;
# the constraints derate it.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_codes {slow SS typical TT fast FF}
set corners $::env(TIMING_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set code [dict get $corner_codes $corner]
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}
