export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)
export SCRIPTS := $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = mbe_slice
export DESIGN_NICKNAME = mbe_slice
export PLATFORM = asap7

# libraries
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
# SLVT for the clock tree alone, its buffers and clock gates (see clock tree); the
# logic may not take it (SLICE_DONT_USE)
SLVT_LIBS = $(foreach group,AO_SLVT_$(1)_nldm_211120.lib.gz INVBUF_SLVT_$(1)_nldm_220122.lib.gz \
  OA_SLVT_$(1)_nldm_211120.lib.gz SIMPLE_SLVT_$(1)_nldm_211120.lib.gz SEQ_SLVT_$(1)_nldm_220123.lib, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
# the filler placer fills beside SLVT cells with SLVT fillers alone; the platform adds the LVT ones
export FILL_CELLS = $(addsuffix R,$(FILL_CELLS_T)) $(addsuffix SL,$(FILL_CELLS_T))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call SLVT_LIBS,SS) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call SLVT_LIBS,FF) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# netlist and constraints
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/mbe_slice.sdc
export SCAN_EN_FREE = 1
export LAYER_PARASITICS_FILE = $(SCRIPTS)/common_rc.tcl

# floorplan
export SLICE_UTILIZATION = 63
# core fixed at RTL freeze, sized at 63% from the synthesis at the freeze
export SLICE_FROZEN_CORE = 90.018 152.820
# height over width of the planned 150 by 169 um slice
export SLICE_ASPECT_RATIO = 1.127
export SLICE_CORE_MARGIN = 2.16
export SLICE_NORTH_STRIP = 16
export SLICE_PIN_MARGIN = 2.0
export PRE_FLOORPLAN_TCL = $(SCRIPTS)/slice_pre_floorplan.tcl
export FOOTPRINT_TCL = $(SCRIPTS)/slice_pins.tcl
export POST_FLOORPLAN_TCL = $(SCRIPTS)/slice_post_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# macros and grid
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/slice_macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export SLICE_CHANNEL_DENSITY = 0.60
export PDN_TCL = $(SCRIPTS)/slice_pdn.tcl
# the grid's M4 enclosures on the register files' straps, trimmed to stand alone
export POST_PDN_TCL = $(SCRIPTS)/slice_pdn_vias.tcl

# placement
# the floorplan leaves the free rows about 47% full; a fifth of the rest on top gives
# about 0.59, the density at which the channels are sized
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_FIRST_CHAIN = 0
export SCAN_CHAIN_LIMIT = 2500
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R

# clock tree
# SLVT buffers and clock gates: in LVT the path to a lane register (three gates and six
# buffers) took up to 310 ps at SS, over the slice's 300 ps share of the insertion
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CLOCK_GATE_VT = SL
# barred again once the tree stands, so that repair buffers no data path in SLVT
export CLOCK_TREE_ONLY_CELLS = BUF*_ASAP7_75t_SL
export POST_CTS_TCL = $(SCRIPTS)/slice_post_cts.tcl
export SLICE_SDC = $(PROJECT_DIR)/constraints/mbe_slice.sdc
# the port delays follow the built tree, so timing is repaired in POST_CTS_TCL
# after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
# the top's flat timing reads hold inside a block a few ps worse than the block alone
export HOLD_SLACK_MARGIN = 10
# the slice's register paths limit the engine's flat setup slack, and a repair that
# stops at zero left them at +1.9 ps there
export SETUP_SLACK_MARGIN = 10

# routing
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(SCRIPTS)/slice_fastroute.tcl
