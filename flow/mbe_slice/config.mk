export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)
export SCRIPTS := $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = mbe_slice
export DESIGN_NICKNAME = mbe_slice
export PLATFORM = asap7

# libraries
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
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
# LVT buffers, since an RVT tree comes to the insertion limit
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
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
