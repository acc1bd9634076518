TOP := $(BUILD)/lovat_mbe
TOP_RESULTS := $(call layout_results,lovat_mbe)
TOP_SYNTH_NETLIST := $(BUILD)/lovat_mbe/synth/lovat_mbe.v
TOP_CONFIG := flow/lovat_mbe/config.mk
# the slice's abstract and GDS are named by their full paths, which no rule of the
# slice's own layout matches, so that the top follows their times and never rebuilds them
TOP_SLICE_LEF := $(abspath $(BUILD)/mbe_slice/views/mbe_slice.lef)
TOP_FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,top_outline.tcl top_footprint.tcl \
  top_blocks.tcl top_post_floorplan.tcl scan_swap.tcl common_clock_gates.tcl \
  common_rc.tcl top_pdn.tcl top_bump_array.tcl top_bumps.tcl) flow/lovat_mbe/pins.txt
TOP_PLACE_SCRIPTS := flow/scripts/scan_stitch.tcl

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
TOP_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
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
  flow/scripts/top_pre_repair.tcl flow/scripts/top_repair.tcl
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

# clock tree
# The flow's own clock tree step reads 3_place.odb, so the repaired placement
# takes its place first, with its own time so that it is not rebuilt.
TOP_CTS_SCRIPTS := flow/lovat_mbe/clock.mk flow/scripts/top_post_cts.tcl constraints/lovat_mbe.sdc

.PHONY: cts-top
cts-top: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_CTS_SCRIPTS)
	cp -p $< $(TOP_RESULTS)/3_place.odb
	$(call layout,lovat_mbe,do-cts)

# routing and the finished layout
TOP_FINAL := $(TOP)/final
TOP_SLICE_GDS := $(abspath $(BUILD)/mbe_slice/final/mbe_slice.gds)

.PHONY: route-top final-top
route-top: $(TOP_RESULTS)/5_route.odb
final-top: $(TOP_FINAL)/lovat_mbe.def $(TOP_FINAL)/lovat_mbe.gds

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb flow/lovat_mbe/route.mk flow/scripts/top_global_route.tcl \
  flow/scripts/top_reroute.tcl
	$(call layout,lovat_mbe,do-route)

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb flow/lovat_mbe/finish.mk flow/scripts/top_final_rc.tcl
	$(call layout,lovat_mbe,do-finish)

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_SLICE_GDS)
	$(call layout,lovat_mbe,do-gds)

$(TOP_FINAL)/lovat_mbe.def: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.def $@

$(TOP_FINAL)/lovat_mbe.gds: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# flat timing across both levels
# The routed netlists and parasitics of the top and of each slice copy are timed in
# both modes, one mode and corner a session. Setup is judged at the slow corner and
# hold at all three; the clock tree limits hold in the functional mode and can be
# tightened from the environment.
FLAT_MODES := func shift
FLAT_CORNERS := slow typical fast
FLAT_SETUP_CORNERS := slow
FLAT_SDC_func := constraints/lovat_mbe.sdc
FLAT_SDC_shift := constraints/lovat_mbe_shift.sdc
FLAT_SLICE_RESULTS := $(call layout_results,mbe_slice)
FLAT_TOP_RESULTS ?= $(TOP_RESULTS)
FLAT_OUT ?= $(TOP)/flat
FLAT_INPUTS := $(FLAT_TOP_RESULTS)/6_final.odb $(FLAT_SLICE_RESULTS)/6_final.v $(FLAT_SLICE_RESULTS)/6_final.spef \
  flow/scripts/top_flat_timing.tcl $(timing_settings) $(FLAT_SDC_func) $(FLAT_SDC_shift)

# $(call flat_timing,MODE,CORNER,SDC,LOG)
flat_timing = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_SETUP_CORNERS="$(FLAT_SETUP_CORNERS)" \
  TIMING_SETTINGS=$(timing_settings) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(FLAT_TOP_RESULTS)/6_final.spef \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_RESULTS)/6_final.v FLAT_SLICE_SPEF=$(FLAT_SLICE_RESULTS)/6_final.spef \
  $(call layout_script,flow/scripts/top_flat_timing.tcl) > $(4) 2>&1

.PHONY: flat-timing flat-timing-selftest
flat-timing: $(FLAT_INPUTS)
	mkdir -p $(FLAT_OUT)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  log=$(FLAT_OUT)/$(mode)_$(corner).log; \
	  $(call flat_timing,$(mode),$(corner),$(FLAT_SDC_$(mode)),$$log); code=$$?; grep '^flat timing' $$log; \
	  if [ $$code -ne 0 ] || ! grep -q '^flat timing $(mode) $(corner): pass$$' $$log; then \
	    echo "flat timing $(mode) $(corner): FAIL, exit $$code (see $$log)"; status=1; fi;)) \
	exit $$status

# the check must fail on a core period that the layout cannot meet, and on the
# constraints of the other mode, and on an engine skew limit that no tree meets
FLAT_SELFTEST := $(TOP)/flat/selftest
flat-timing-selftest: $(FLAT_INPUTS)
	mkdir -p $(TOP)/flat
	sed -e 's/-period 709 /-period 650 /' -e 's/-period 1418 -waveform {0 709}/-period 1300 -waveform {0 650}/' \
	  $(FLAT_SDC_func) > $(FLAT_SELFTEST)_period.sdc
	grep -q -- '-period 650 ' $(FLAT_SELFTEST)_period.sdc
	! $(call flat_timing,func,slow,$(FLAT_SELFTEST)_period.sdc,$(FLAT_SELFTEST)_period.log)
	grep -q '^flat timing func slow: FAIL (.*setup' $(FLAT_SELFTEST)_period.log
	! $(call flat_timing,func,slow,$(FLAT_SDC_shift),$(FLAT_SELFTEST)_mode.log)
	grep -q '^flat timing func slow: FAIL (clocks scan_clk' $(FLAT_SELFTEST)_mode.log
	! FLAT_ENGINE_SKEW_LIMIT=20 $(call flat_timing,func,slow,$(FLAT_SDC_func),$(FLAT_SELFTEST)_skew.log)
	grep -q '^flat timing func slow: FAIL (.*engine skew' $(FLAT_SELFTEST)_skew.log
	@echo "flat timing: fails on a short core period, on the shift mode's constraints and on a 20 ps engine skew limit"
