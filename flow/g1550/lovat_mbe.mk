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

# timing repair
# the port buffers that the hook adds are SLVT, like the grade's own logic
export PORT_BUFFER_CELL = BUFx3_ASAP7_75t_SL
