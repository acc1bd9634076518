# finished layout
# the slices' cells come from their own GDS; the FIFO macros have none
export SLICE_GDS = $(abspath $(WORK_HOME)/../mbe_slice/final/mbe_slice.gds)
export ADDITIONAL_GDS = $(SLICE_GDS)
export PRE_FINAL_REPORT_TCL = $(SCRIPTS)/top_final_rc.tcl
