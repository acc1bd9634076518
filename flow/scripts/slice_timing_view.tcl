# timing view of the routed slice at one corner
# With several corners loaded, every view would take the slow clock to output
# delay, so each corner is written by a run of its own.
source $::env(SCRIPTS)/slice_corners.tcl
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# The constraints come without their driving cells, which the model would
# otherwise count into every arc from the clock port.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set corner $::env(TIMING_CORNERS)
report_clock_latency
write_timing_model -corner $corner -library_name mbe_slice_$corner -cell_name mbe_slice $::env(VIEW_LIB)
