SIGNOFF_OUT := $(BUILD)/signoff
SLICE_PLACED_ODB := $(call layout_results,mbe_slice)/3_place.odb
SLICE_FLOORPLAN_ODB := $(call layout_results,mbe_slice)/2_floorplan.odb
TOP_PLACED_ODB := $(call layout_results,lovat_mbe)/3_6_place_repair_timing.odb

.PHONY: ci check-model check-cases function-slice function-top early-top \
  check-targets check-targets-selftest check-slack

# register-file and RAM views whose placeholder internal power is taken out, so that sign-off
# counts each macro at the power that the specification states (power.macro_mw)
MACRO_VIEWS := $(BUILD)/views
.PHONY: macro-views macro-views-selftest
macro-views: $(MACRO_VIEWS)/fakeregfile_128x64.lib $(MACRO_VIEWS)/fakeram7_256x256.lib

$(MACRO_VIEWS)/%.lib: scripts/macro_power_views.py
	mkdir -p $(@D)
	python3 scripts/macro_power_views.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

# a view that holds no internal power any more must be refused
macro-views-selftest: macro-views
	! python3 scripts/macro_power_views.py $(MACRO_VIEWS)/fakeregfile_128x64.lib $(MACRO_VIEWS)/selftest.lib

# reference model and its generated cases
check-model:
	python3 model/test_model.py

check-cases:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# bench, mutants, coverage and the lock at each level; a failing verdict stops make
function-slice:
	signoff run signoff/mbe_slice.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function_slice

function-top:
	signoff run signoff/lovat_mbe.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function_top

early-top: $(TOP)/lovat_mbe_placed.def
	signoff run signoff/lovat_mbe.toml --early $< --out $(SIGNOFF_OUT)/early_top

# floorplan and scan targets on the placed designs
check_targets = CHECK_LEVEL=$(1) CHECK_ODB=$(2) CHECK_TOP_LAYER=$(3) CHECK_HALO=1.0 \
  CHECK_CHANNEL=12.0 CHECK_CHAINS=$(4) CHECK_FIRST_CHAIN=$(5) CHECK_CHAIN_LIMIT=2500 \
  CHECK_UNCHAINED='*sync*' $(call layout_script,flow/scripts/check_targets.tcl)

check-targets: $(SLICE_FLOORPLAN_ODB) $(SLICE_PLACED_ODB) $(TOP_PLACED_ODB)
	CHECK_LEVEL=mbe_slice CHECK_ODB=$(SLICE_FLOORPLAN_ODB) CHECK_UTILIZATION=63 \
	  $(call layout_script,flow/scripts/check_targets.tcl)
	$(call check_targets,mbe_slice,$(SLICE_PLACED_ODB),M6,8,0)
	$(call check_targets,lovat_mbe,$(TOP_PLACED_ODB),M7,4,32)

# the same script must fail when the targets are not met: a layer limit, a chain
# length and a utilization that the designs miss
check-targets-selftest: $(SLICE_FLOORPLAN_ODB) $(SLICE_PLACED_ODB)
	! CHECK_LEVEL=mbe_slice CHECK_ODB=$(SLICE_FLOORPLAN_ODB) CHECK_UTILIZATION=70 \
	  $(call layout_script,flow/scripts/check_targets.tcl)
	! $(call check_targets,mbe_slice,$(SLICE_PLACED_ODB),M5,8,0)
	! CHECK_CHAIN_LIMIT_OVERRIDE=1 $(subst CHECK_CHAIN_LIMIT=2500,CHECK_CHAIN_LIMIT=100,$(call check_targets,mbe_slice,$(SLICE_PLACED_ODB),M6,8,0))
	@echo "check targets: fails on each bad expectation"

# slack of each level at the last stage that CI reaches, against the open items
SLICE_FINAL_ODB := $(call layout_results,mbe_slice)/6_final.odb
TOP_FINAL_ODB := $(call layout_results,lovat_mbe)/6_final.odb
check-slack: $(SLICE_FINAL_ODB) $(TOP_FINAL_ODB)
	SLACK_LEVEL=mbe_slice SLACK_STAGE=routed SLACK_ODB=$(SLICE_FINAL_ODB) \
	  SLACK_SPEF=$(call layout_results,mbe_slice)/6_final.spef SLACK_SDC=constraints/mbe_slice.sdc \
	  SLACK_SETTINGS=$(timing_settings) \
	  $(call layout_script,flow/scripts/check_slack.tcl)
	SLACK_LEVEL=lovat_mbe SLACK_STAGE=routed SLACK_ODB=$(TOP_FINAL_ODB) \
	  SLACK_SPEF=$(call layout_results,lovat_mbe)/6_final.spef SLACK_SDC=constraints/lovat_mbe.sdc \
	  SLACK_SETTINGS=$(timing_settings) \
	  SLACK_BLOCK_LIB=$(BUILD)/mbe_slice/views/mbe_slice_slow.lib \
	  $(call layout_script,flow/scripts/check_slack.tcl)

ci: check-model check-cases macro-views macro-views-selftest sim-reset-start
	$(MAKE) -j 2 function-slice function-top
	$(MAKE) synth-slice equiv-slice place-slice views-slice final-slice views-final-slice
	$(MAKE) synth-top place-top final-top
	$(MAKE) early-slice early-top check-targets check-targets-selftest check-slack flat-timing \
	  flat-timing-selftest clock-report-slice-selftest check-latency check-latency-selftest
	$(MAKE) equiv-final-slice equiv-final-top check-route check-route-selftest

# every level rebuilt to GDS, then the sign-off command on each and the project's own
# checks of the targets it does not measure; every step runs, and any failure fails
# six jobs keep the top's run within the machine's memory
SIGNOFF_JOBS ?= 6
.PHONY: signoff
signoff: macro-views
	$(MAKE) synth-slice final-slice views-final-slice
	$(MAKE) synth-top final-top
	status=0; \
	signoff run signoff/mbe_slice.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/lovat_mbe.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k flat-timing check-latency clock-report-slice check-slvt check-gating check-power ir-map check-xprop check-scan \
	  check-targets || status=1; \
	exit $$status

# hand-off views of both levels
# The slice is finished and its views written by one make call before the top's, because
# the top's layout names the slice's abstract and GDS by their full paths, which no rule makes.
HANDOFF ?= $(BUILD)/handoff
# where each level's layout, GDS and constraints come from; a changed engine gives its own
HANDOFF_RESULTS_mbe_slice ?= $(call layout_results,mbe_slice)
HANDOFF_RESULTS_lovat_mbe ?= $(call layout_results,lovat_mbe)
HANDOFF_GDS_mbe_slice ?= $(BUILD)/mbe_slice/final/mbe_slice.gds
HANDOFF_GDS_lovat_mbe ?= $(BUILD)/lovat_mbe/final/lovat_mbe.gds
HANDOFF_SDC_DIR ?= constraints
HANDOFF_LEVELS := mbe_slice lovat_mbe
HANDOFF_CORNERS := slow typical fast
handoff_views = $(addprefix $(HANDOFF)/$(1),.gds .lef .v .spef _func.sdc _shift.sdc _pins.rst \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))

.PHONY: handoff handoff-selftest
handoff:
	$(MAKE) --no-print-directory $(call handoff_views,mbe_slice)
	$(MAKE) --no-print-directory $(call handoff_views,lovat_mbe)
	python3 scripts/check_handoff.py $(HANDOFF) $(HANDOFF_LEVELS)

# the check must refuse a fast view that carries the slow corner's delays
HANDOFF_BAD := $(BUILD)/checks/handoff_bad
handoff_bad_check = python3 scripts/check_handoff.py $(HANDOFF_BAD) mbe_slice
handoff-selftest:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	ln -s $(abspath $(HANDOFF))/mbe_slice* $(HANDOFF_BAD)/
	rm $(HANDOFF_BAD)/mbe_slice_fast.lib
	sed -e 's/nom_voltage : 0.63/nom_voltage : 0.77/' -e 's/mbe_slice_slow/mbe_slice_fast/' \
	  $(HANDOFF)/mbe_slice_slow.lib > $(HANDOFF_BAD)/mbe_slice_fast.lib
	@$(call own_selftest,handoff_selftest,FAIL handoff: mbe_slice: clock-to-output .* at fast,$(handoff_bad_check))
	@echo "handoff-selftest: the check fails on a fast view with the slow delays"

$(HANDOFF) $(HANDOFF)/logs:
	mkdir -p $@

# copies of the finished layouts, the routed netlists and parasitics, and the constraints
define handoff_copies
$(HANDOFF)/$(1).gds: $(HANDOFF_GDS_$(1)) | $(HANDOFF)
	cp $$< $$@

$(HANDOFF)/$(1).v $(HANDOFF)/$(1).spef: $(HANDOFF)/$(1).%: $(HANDOFF_RESULTS_$(1))/6_final.odb | $(HANDOFF)
	cp $(HANDOFF_RESULTS_$(1))/6_final.$$* $$@

$(HANDOFF)/$(1)_func.sdc: $(HANDOFF_SDC_DIR)/$(1).sdc | $(HANDOFF)
	cp $$< $$@

$(HANDOFF)/$(1)_shift.sdc: $(HANDOFF_SDC_DIR)/$(1)_shift.sdc | $(HANDOFF)
	cp $$< $$@

$(HANDOFF)/$(1)_pins.rst: $(HANDOFF)/$(1).lef scripts/pin_map.py
	python3 scripts/pin_map.py $$< > $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(level))))

# the slice's abstract and timing views are the ones that the top's layout reads
$(HANDOFF)/mbe_slice.lef: $(BUILD)/mbe_slice/views/mbe_slice.lef | $(HANDOFF)
	cp $< $@

$(HANDOFF)/mbe_slice_%.lib: $(BUILD)/mbe_slice/views/mbe_slice_%.lib | $(HANDOFF)
	cp $< $@

# the top's abstract, and a timing view of each corner written by a run of its own; the
# slow and fast views also carry the published latency of the stream port registers
TOP_ROUTED = $(HANDOFF_RESULTS_lovat_mbe)
$(HANDOFF)/lovat_mbe.lef: $(TOP_ROUTED)/6_final.odb flow/scripts/top_handoff.tcl | $(HANDOFF)/logs
	VIEW_ODB=$< VIEW_LEF=$@ $(call layout_script,flow/scripts/top_handoff.tcl) > $(HANDOFF)/logs/lef.log 2>&1

$(HANDOFF)/logs/lovat_mbe_views.sdc: $(HANDOFF_SDC_DIR)/lovat_mbe.sdc | $(HANDOFF)/logs
	sed '/set_driving_cell/d' $< > $@

$(HANDOFF)/lovat_mbe_%.lib: $(TOP_ROUTED)/6_final.odb $(HANDOFF)/logs/lovat_mbe_views.sdc \
  $(BUILD)/mbe_slice/views/mbe_slice_%.lib flow/scripts/top_timing_view.tcl flow/scripts/slice_corners.tcl \
  scripts/liberty_latency.py
	TIMING_CORNERS=$* SCRIPTS=flow/scripts SCAN_EN_FREE=1 VIEW_ODB=$< VIEW_SPEF=$(TOP_ROUTED)/6_final.spef \
	  VIEW_SDC=$(HANDOFF)/logs/lovat_mbe_views.sdc VIEW_LIB=$@ VIEW_SLICE_LIB_DIR=$(BUILD)/mbe_slice/views \
	  $(call layout_script,flow/scripts/top_timing_view.tcl) > $(HANDOFF)/logs/lib_$*.log 2>&1
	$(if $(LATENCY_WINDOW_$*),python3 scripts/liberty_latency.py $@ $(firstword $(LATENCY_WINDOW_$*)))

# the last netlist of the flow at each level proved equal to the RTL
.PHONY: equiv-final-slice equiv-final-top
equiv-final-slice: $(call layout_results,mbe_slice)/6_final.v
	$(call equivalence_final,mbe_slice,$(abspath $<),,'clk',)

equiv-final-top: $(call layout_results,lovat_mbe)/6_final.v
	$(call equivalence_final,lovat_mbe,$(abspath $<),--blackbox mbe_slice,'clk'$(comma) 'axil_clk',control_rule: off)

# the router's own violations and unrouted signal nets at each level; the selftest gives
# the check a report that lists a violation
check_route = ROUTE_LEVEL=$(1) ROUTE_ODB=$(call layout_results,$(1))/6_final.odb \
  ROUTE_DRC_REPORT=$(2) $(call layout_script,flow/scripts/check_route.tcl)
route_report = $(abspath $(BUILD))/$(1)/reports/asap7/$(1)/base/5_route_drc.rpt
.PHONY: check-route check-route-selftest
check-route:
	$(call check_route,mbe_slice,$(call route_report,mbe_slice))
	$(call check_route,lovat_mbe,$(call route_report,lovat_mbe))

check-route-selftest:
	mkdir -p $(BUILD)/checks
	echo "violation type: Short" > $(BUILD)/checks/route_drc_bad.rpt
	! $(call check_route,mbe_slice,$(BUILD)/checks/route_drc_bad.rpt)
	@echo "check route: fails on a report that lists a violation"

# latency of the stream port registers against their window, flat over both levels
# Each corner is checked in a run of its own. Each window is the published latency of those registers
# in ps, followed by the ps that one of them may sit before and after it: the port paths' slacks at
# zero offset on the final layout, rounded down (run R39: input setup 61.6 ps and input hold 83.9 ps
# at SS, output hold 45.4 ps and input hold 42.2 ps at FF). The published latency is the middle of
# the range of figures whose window holds every register (266.2 to 358.8 ps at SS, 179.8 to
# 226.2 ps at FF), so that the neighbours have the same room on either side.
LATENCY_WINDOW_slow := 312 61 83
LATENCY_WINDOW_fast := 203 45 42
LATENCY_OUT ?= $(BUILD)/lovat_mbe/latency
LATENCY_TOP_RESULTS ?= $(call layout_results,lovat_mbe)
LATENCY_SDC_FILE ?= constraints/lovat_mbe.sdc
check_latency = LATENCY_CORNER=$(1) LATENCY_WINDOW='$(2)' LATENCY_SDC=$(LATENCY_SDC_FILE) \
  TIMING_SETTINGS=$(timing_settings) \
  LATENCY_TOP_NETLIST=$(LATENCY_TOP_RESULTS)/6_final.v \
  LATENCY_TOP_SPEF=$(LATENCY_TOP_RESULTS)/6_final.spef \
  LATENCY_SLICE_NETLIST=$(call layout_results,mbe_slice)/6_final.v \
  LATENCY_SLICE_SPEF=$(call layout_results,mbe_slice)/6_final.spef \
  $(call layout_script,flow/scripts/check_latency.tcl)

.PHONY: check-latency check-latency-selftest
check-latency: $(LATENCY_TOP_RESULTS)/6_final.odb $(SLICE_FINAL_ODB) flow/scripts/check_latency.tcl $(LATENCY_SDC_FILE)
	mkdir -p $(LATENCY_OUT)
	@status=0; $(foreach corner,slow fast, \
	  $(call check_latency,$(corner),$(LATENCY_WINDOW_$(corner))) > $(LATENCY_OUT)/$(corner).log 2>&1 || status=1; \
	  grep -E '^(FAIL )?latency' $(LATENCY_OUT)/$(corner).log;) \
	test $$status -eq 0

# the bad input: the neighbours' latency at SS taken as the published one, as for a
# chip that does not pad the engine's clock
check-latency-selftest: $(TOP_FINAL_ODB) $(SLICE_FINAL_ODB)
	@$(call own_selftest,latency_selftest,^FAIL latency slow: .* outside the window,$(call check_latency,slow,640 84 81))
	@echo "check-latency-selftest: the check fails on a window around the neighbours' latency without padding"

# layout pictures of both finished levels for runs/, drawn full size and then reduced
.PHONY: pictures
pictures: $(BUILD)/lovat_mbe/final/lovat_mbe.def $(BUILD)/mbe_slice/final/mbe_slice.def
	mkdir -p $(BUILD)/pictures
	$(call top_image,$(BUILD)/lovat_mbe/final/lovat_mbe.def,$(BUILD)/pictures/lovat_mbe_final.png,)
	IMAGE_DEF=$(BUILD)/mbe_slice/final/mbe_slice.def IMAGE_FILE=$(BUILD)/pictures/mbe_slice_final.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/slice_image.tcl > $(BUILD)/pictures/slice.log 2>&1
	convert $(BUILD)/pictures/lovat_mbe_final.png -resize 480x -colors 64 runs/lovat_mbe_final.png
	convert $(BUILD)/pictures/mbe_slice_final.png -resize 300x -colors 64 runs/mbe_slice_final.png
