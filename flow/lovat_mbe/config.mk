export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)
export SCRIPTS := $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = lovat_mbe
export DESIGN_NICKNAME = lovat_mbe
export PLATFORM = asap7

# slice views, from the slice's own layout beside this one
# until the slice's layout writes its timing views, the paths into and out of
# the slices are not timed at the top
export SLICE_CELL = mbe_slice
export SLICE_VIEWS = $(abspath $(WORK_HOME)/../mbe_slice/views)
export SLICE_LEF = $(SLICE_VIEWS)/mbe_slice.lef
SLICE_SLOW_LIB = $(wildcard $(SLICE_VIEWS)/mbe_slice_slow.lib)
SLICE_FAST_LIB = $(wildcard $(SLICE_VIEWS)/mbe_slice_fast.lib)

# libraries
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export FIFO_CELL = fakeram7_256x256
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(FIFO_CELL).lef $(SLICE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(FIFO_CELL).lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_FAST_LIB)
export GDS_ALLOW_EMPTY = fake.*

# netlist and constraints
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/lovat_mbe.sdc
export SCAN_EN_FREE = 1
export LAYER_PARASITICS_FILE = $(SCRIPTS)/common_rc.tcl

# floorplan
# the die follows from the slice's abstract: two slices and the spine across,
# two slices and the channel up and down
export SPINE_WIDTH = 85
export CHANNEL_HEIGHT = 11.88
export CHANNEL_HEIGHT_MAX = 12
export PRE_FLOORPLAN_TCL = $(SCRIPTS)/top_outline.tcl
export FOOTPRINT_TCL = $(SCRIPTS)/top_footprint.tcl
# pins at release 1.3's places, from a table written from its top layout
export PIN_TABLE = $(PROJECT_DIR)/flow/lovat_mbe/pins.txt
export POST_FLOORPLAN_TCL = $(SCRIPTS)/top_post_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# blocks and macros
export FIFO_STRIP = 15
export FIFO_OFFSET = 25
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2

# pins
export PIN_MARGIN = 1
export CLOCK_PIN_SPAN = 8

# grid and bumps
export M7_PITCH = 5.4
export BUMP_PITCH = 50
export BUMP_PAD = 20
export PDN_TCL = $(SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(SCRIPTS)/top_bumps.tcl

# placement
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_FIRST_CHAIN = 32
export SCAN_CHAIN_LIMIT = 2500
# every switching port keeps a buffer (see the hook)
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(SCRIPTS)/top_pre_repair.tcl
export PORT_BUFFER_CELL = BUFx3_ASAP7_75t_L
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(SCRIPTS)/top_repair.tcl

# later stages, each in a file of its own so that a change there restarts that stage alone
include $(PROJECT_DIR)/flow/lovat_mbe/clock.mk
include $(PROJECT_DIR)/flow/lovat_mbe/route.mk
include $(PROJECT_DIR)/flow/lovat_mbe/finish.mk
