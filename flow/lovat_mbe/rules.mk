TOP := $(BUILD)/lovat_mbe
TOP_RESULTS := $(call layout_results,lovat_mbe)
TOP_SYNTH_NETLIST := $(BUILD)/lovat_mbe/synth/lovat_mbe.v
TOP_CONFIG := flow/lovat_mbe/config.mk
TOP_SLICE_LEF := $(BUILD)/mbe_slice/views/mbe_slice.lef
TOP_FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,top_outline.tcl top_footprint.tcl \
  top_blocks.tcl top_pins.tcl top_post_floorplan.tcl scan_swap.tcl common_clock_gates.tcl \
  common_rc.tcl top_pdn.tcl top_bump_array.tcl top_bumps.tcl)
TOP_PLACE_SCRIPTS := flow/scripts/scan_stitch.tcl

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
TOP_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_LEF)/fakeram7_256x256.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef

include flow/grid/settings.mk

.PHONY: floorplan-top place-top grid-top grid-slice

floorplan-top: $(TOP)/lovat_mbe_floorplan.def $(TOP)/lovat_mbe_floorplan.png $(TOP)/lovat_mbe_grid.png
place-top: $(TOP)/lovat_mbe_placed.def $(TOP)/lovat_mbe_placed.png
grid-top: $(TOP)/grid/done
grid-slice: $(TOP)/grid_slice/done

# top layout, one target a stage
$(TOP_RESULTS)/1_synth.odb: $(TOP_SYNTH_NETLIST) constraints/lovat_mbe.sdc $(TOP_CONFIG) $(TOP_SLICE_LEF)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_SYNTH_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/lovat_mbe.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(call layout,lovat_mbe,do-1_synth)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN_SCRIPTS) $(TOP_CONFIG)
	$(call layout,lovat_mbe,do-floorplan)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_SCRIPTS)
	$(call layout,lovat_mbe,do-place)

# setup repair on the placed design, ahead of the clock tree
$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_RESULTS)/3_place.odb flow/scripts/top_dont_use.tcl \
  flow/scripts/top_repair.tcl
	$(call layout,lovat_mbe,do-3_6_place_repair_timing)

# views and pictures
$(TOP)/lovat_mbe_floorplan.def: $(TOP_RESULTS)/2_floorplan.odb flow/scripts/top_export.tcl
	EXPORT_ODB=$< EXPORT_DEF=$@ $(call layout_script,flow/scripts/top_export.tcl) > $(TOP)/export_floorplan.log 2>&1

$(TOP)/lovat_mbe_placed.def: $(TOP_RESULTS)/3_6_place_repair_timing.odb flow/scripts/top_export.tcl
	EXPORT_ODB=$< EXPORT_DEF=$@ $(call layout_script,flow/scripts/top_export.tcl) > $(TOP)/export_placed.log 2>&1

# instances and pins alone, and the grid above the slices
top_image = IMAGE_LEFS="$(TOP_LEFS) $(TOP_SLICE_LEF)" IMAGE_DEF=$(1) IMAGE_FILE=$(abspath $(2)) \
  IMAGE_LAYERS="$(3)" IMAGE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
  openroad -no_init -exit flow/scripts/top_image.tcl > $(basename $(2)).log 2>&1

$(TOP)/lovat_mbe_%.png: $(TOP)/lovat_mbe_%.def flow/scripts/top_image.tcl
	$(call top_image,$<,$@,)

$(TOP)/lovat_mbe_grid.png: $(TOP)/lovat_mbe_floorplan.def flow/scripts/top_image.tcl
	$(call top_image,$<,$@,M7 M8 M9)

# grid runs
# static drop at full load, at each end of the supply range; the slice's run
# reads its floorplan, where the grid is complete and no cell is placed yet
$(TOP)/grid/done: $(TOP)/lovat_mbe_floorplan.def flow/grid/grid_run.tcl flow/grid/settings.mk
	$(call grid_run,$(abspath $<),$(TOP_LEFS) $(abspath $(TOP_SLICE_LEF)),$(abspath $(@D)),$(GRID_TOP_LIMIT),$(GRID_TOP_BLOCKS),$(GRID_TOP_LOAD))
	touch $@

$(TOP)/grid_slice/done: $(TOP)/mbe_slice_floorplan.def flow/grid/grid_run.tcl flow/grid/settings.mk
	$(call grid_run,$(abspath $<),$(TOP_LEFS),$(abspath $(@D)),$(GRID_SLICE_LIMIT),,$(GRID_SLICE_LOAD))
	touch $@

$(TOP)/mbe_slice_floorplan.def: $(call layout_results,mbe_slice)/2_floorplan.odb flow/scripts/top_export.tcl
	mkdir -p $(@D)
	EXPORT_ODB=$< EXPORT_DEF=$@ $(call layout_script,flow/scripts/top_export.tcl) > $(TOP)/export_slice.log 2>&1
