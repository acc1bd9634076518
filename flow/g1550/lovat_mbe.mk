# libraries
# SLVT beside RVT and LVT, as in the slice: the grade's lever on speed
SLVT_LIBS = $(foreach group,AO_SLVT_$(1)_nldm_211120.lib.gz INVBUF_SLVT_$(1)_nldm_220122.lib.gz \
  OA_SLVT_$(1)_nldm_211120.lib.gz SIMPLE_SLVT_$(1)_nldm_211120.lib.gz SEQ_SLVT_$(1)_nldm_220123.lib, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(FIFO_CELL).lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(SLICE_LEF)
export ADDITIONAL_GDS = $(SLICE_GDS) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export FILL_CELLS = $(addsuffix R,$(FILL_CELLS_T)) $(addsuffix SL,$(FILL_CELLS_T))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call SLVT_LIBS,SS) $(ADDITIONAL_LIBS) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call SLVT_LIBS,FF) $(ADDITIONAL_LIBS) $(SLICE_FAST_LIB)

# floorplan
# pins at release 1.3's places, from a table written from its top layout
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/g1550/top_footprint.tcl
export PIN_TABLE = $(PROJECT_DIR)/flow/g1550/lovat_mbe_pins.txt

# grid
# denser m7 over the slices (see the script)
export PDN_TCL = $(PROJECT_DIR)/flow/g1550/top_pdn.tcl

# clock tree
# The root wire runs 161 um up the spine from the clk pin on the south edge to the
# engine's clock gate at the centre of the die. The tree builder puts its first
# buffer at the pin, since the pin's outside driver is a BUFx4, and a BUFx12f every
# 80 um or so up the spine. The nets above the leaves stay on M6 and M7, whose wider
# tracks have the least resistance of the signal layers, with the tree builder's
# doubled width and spacing. A bound on the buffer distance moved the first buffer
# 42 um away from the pin, and that wire alone took 41 ps of slew at SS.
export MIN_CLK_ROUTING_LAYER = M6
# the FIFO macros get leaves of their own at the registers' level (see the hook)
export POST_CTS_TCL = $(PROJECT_DIR)/flow/g1550/top_post_cts.tcl

# timing repair
# every switching port keeps a buffer (see the hook)
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/g1550/top_pre_repair.tcl
# The top's own timing counts the register interface's outputs in the shift mode
# from the mean arrival of its own registers, while flat timing counts them from that
# of every register of the engine, the slices' included, which comes later; with the
# margin of 10 ps those outputs held by -2.5 ps at FF in flat timing.
export HOLD_SLACK_MARGIN = 20
