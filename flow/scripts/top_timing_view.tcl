# timing view of the routed engine at one corner, in a session of its own
source $::env(SCRIPTS)/slice_corners.tcl
foreach corner $corners {
  read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
  read_liberty -corner $corner $::env(VIEW_SLICE_LIB_DIR)/mbe_slice_${corner}.lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# constraints without their driving cells, which the model would count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set corner $::env(TIMING_CORNERS)
write_timing_model -corner $corner -library_name lovat_mbe_$corner -cell_name lovat_mbe $::env(VIEW_LIB)
