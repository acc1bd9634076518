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

ci: check-model check-cases macro-views macro-views-selftest function-slice function-top
	$(MAKE) synth-slice equiv-slice place-slice views-slice final-slice views-final-slice
	$(MAKE) synth-top place-top final-top
	$(MAKE) early-slice early-top check-targets check-targets-selftest check-slack flat-timing
	$(MAKE) equiv-final-slice equiv-final-top check-route check-route-selftest

# every level rebuilt to GDS, then the sign-off command on each and the project's own
# checks of the targets it does not measure; every step runs, and any failure fails
.PHONY: signoff
signoff: macro-views
	$(MAKE) synth-slice final-slice views-final-slice
	$(MAKE) synth-top final-top
	status=0; \
	signoff run signoff/mbe_slice.toml || status=1; \
	signoff run signoff/lovat_mbe.toml || status=1; \
	$(MAKE) -k flat-timing clock-report-slice check-slvt check-gating check-power check-xprop check-scan \
	  check-targets || status=1; \
	exit $$status

# hand-off views of both levels: GDS, LEF, Liberty by corner, netlist, parasitics and constraints
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
TOP_ROUTED := $(call layout_results,lovat_mbe)
.PHONY: handoff
handoff: $(HANDOFF)/lovat_mbe.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lovat_mbe_$(corner).lib)
	cp build/lovat_mbe/final/lovat_mbe.gds $(TOP_ROUTED)/6_final.spef $(HANDOFF)/
	mv $(HANDOFF)/6_final.spef $(HANDOFF)/lovat_mbe.spef
	cp constraints/lovat_mbe.sdc constraints/lovat_mbe_shift.sdc $(HANDOFF)/
	cp build/mbe_slice/final/mbe_slice.gds build/mbe_slice/views/mbe_slice.lef build/mbe_slice/views/mbe_slice_*.lib \
	  $(call layout_results,mbe_slice)/6_final.v $(HANDOFF)/
	mv $(HANDOFF)/6_final.v $(HANDOFF)/mbe_slice.v
	cp $(call layout_results,mbe_slice)/6_final.spef $(HANDOFF)/mbe_slice.spef
	cp constraints/mbe_slice.sdc constraints/mbe_slice_shift.sdc $(HANDOFF)/
	ls $(HANDOFF)

$(HANDOFF)/lovat_mbe.lef: $(TOP_ROUTED)/6_final.odb flow/scripts/top_handoff.tcl
	mkdir -p $(@D)
	VIEW_ODB=$< VIEW_LEF=$@ VIEW_NETLIST=$(HANDOFF)/lovat_mbe.v \
	  $(call layout_script,flow/scripts/top_handoff.tcl) > $(HANDOFF)/lef.log 2>&1

$(HANDOFF)/lovat_mbe_views.sdc: constraints/lovat_mbe.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(HANDOFF)/lovat_mbe_%.lib: $(TOP_ROUTED)/6_final.odb $(HANDOFF)/lovat_mbe_views.sdc \
  flow/scripts/top_timing_view.tcl flow/scripts/slice_corners.tcl
	TIMING_CORNERS=$* SCRIPTS=flow/scripts SCAN_EN_FREE=1 VIEW_ODB=$< VIEW_SPEF=$(TOP_ROUTED)/6_final.spef \
	  VIEW_SDC=$(HANDOFF)/lovat_mbe_views.sdc VIEW_LIB=$@ VIEW_SLICE_LIB_DIR=$(BUILD)/mbe_slice/views \
	  $(call layout_script,flow/scripts/top_timing_view.tcl) > $(HANDOFF)/lib_$*.log 2>&1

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
