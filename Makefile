BUILD ?= build
THREADS ?= 6
export FLOW_HOME ?= /opt/orfs/flow

RTL := rtl/mbe_pkg.sv $(filter-out rtl/mbe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_TOP := mbe_tb
SIM_FILES := $(RTL) tb/models/mbe_sim_pkg.sv \
  $(filter-out tb/models/mbe_sim_pkg.sv,$(sort $(wildcard tb/models/*.sv))) \
  tb/mbe_tb_pkg.sv tb/mbe_tb.sv
SIM_RUNS := workload layer11 bluroff idle idle_layer random backpressure regs commit slopes saturate errors resets
LINT_MODELS := tb/models/mbe_sim_pkg.sv tb/models/asap7_icg.sv \
  tb/models/fakeregfile_128x64.sv tb/models/fakeram7_256x256.sv

# cells that layout may not pick: the platform's weak cells, flops without a scan
# twin, and RVT clock gates
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFLQx4* ICG*_R

include tools/tools.mk
-include flow/lovat_mbe/rules.mk
include checks.mk
include targets.mk

SLICE := $(BUILD)/mbe_slice
SLICE_RESULTS := $(call layout_results,mbe_slice)
SLICE_NETLIST := $(SLICE)/synth/mbe_slice.v
TOP_NETLIST := $(BUILD)/lovat_mbe/synth/lovat_mbe.v

.PHONY: all synth-slice synth-top equiv-slice floorplan-slice place-slice cts-slice route-slice final-slice \
  views-slice views-final-slice clock-report-slice clock-report-slice-selftest early-slice sim lint clean

all: place-slice

# synthesis
# each run writes into run/; the netlist is replaced only when it changed, so an RTL
# edit elsewhere in the design does not restart layout
synth-slice: $(SLICE_NETLIST)
synth-top: $(TOP_NETLIST)

$(SLICE_NETLIST): $(SLICE)/synth/run/done ;
$(SLICE)/synth/run/done: $(RTL) tools/synth.tcl constraints/mbe_slice.sdc
	mkdir -p $(@D)
	$(call synthesize,mbe_slice,$(@D))
	cmp -s $(@D)/mbe_slice.v $(SLICE_NETLIST) || cp $(@D)/mbe_slice.v $(SLICE_NETLIST)
	touch $@

$(TOP_NETLIST): $(BUILD)/lovat_mbe/synth/run/done ;
$(BUILD)/lovat_mbe/synth/run/done: $(RTL) tools/synth.tcl constraints/lovat_mbe.sdc
	mkdir -p $(@D)
	$(call synthesize,lovat_mbe,$(@D))
	cmp -s $(@D)/lovat_mbe.v $(TOP_NETLIST) || cp $(@D)/lovat_mbe.v $(TOP_NETLIST)
	touch $@

# equivalence of the slice netlist with the RTL
equiv-slice: $(SLICE)/synth/run/done
	$(call equivalence,mbe_slice)

# slice layout, one target a stage; each starts again only when its inputs change
SLICE_CONFIG := flow/mbe_slice/config.mk
SLICE_FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,slice_pre_floorplan.tcl common_dont_use.tcl \
  slice_outline.tcl slice_pins.tcl \
  slice_post_floorplan.tcl scan_swap.tcl common_clock_gates.tcl common_rc.tcl \
  slice_macros.tcl slice_pdn.tcl slice_pdn_vias.tcl slice_fastroute.tcl)
SLICE_PLACE_SCRIPTS := flow/scripts/scan_stitch.tcl

floorplan-slice: $(SLICE_RESULTS)/2_floorplan.odb
place-slice: $(SLICE_RESULTS)/3_place.odb

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_NETLIST) constraints/mbe_slice.sdc $(SLICE_CONFIG)
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp constraints/mbe_slice.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call layout,mbe_slice,do-1_synth)

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_FLOORPLAN_SCRIPTS) $(SLICE_CONFIG)
	$(call layout,mbe_slice,do-floorplan)

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_PLACE_SCRIPTS)
	$(call layout,mbe_slice,do-place)

# clock tree, routing and the finished layout
SLICE_CTS_SCRIPTS := flow/scripts/slice_post_cts.tcl constraints/mbe_slice.sdc
SLICE_FINAL := $(SLICE)/final

cts-slice: $(SLICE_RESULTS)/4_cts.odb
route-slice: $(SLICE_RESULTS)/5_route.odb
final-slice: $(SLICE_FINAL)/mbe_slice.gds $(SLICE_FINAL)/mbe_slice.def

# the DC clock gates need about 80 ps of setup at SS against 45 for the plain ones,
# which the slice gate's enable, clocked at the root of the tree, cannot spare
# In the slice, SLVT is kept to the clock tree: its clock gates, and its buffers, which
# only the tree builder may take (the clock tree step lifts the bar on them until the
# tree is built)
SLICE_SLVT_CELLS := A BUF C D F H INV M N O S T X
SLICE_DONT_USE := $(LAYOUT_DONT_USE) ICG*DC_ASAP7* ICG*_L $(addsuffix *_ASAP7_75t_SL,$(SLICE_SLVT_CELLS))
SLICE_CTS_DONT_USE := $(filter-out BUF*_ASAP7_75t_SL,$(SLICE_DONT_USE))
$(SLICE_RESULTS)/%: LAYOUT_DONT_USE = $(SLICE_DONT_USE)
$(SLICE_RESULTS)/4_cts.odb: LAYOUT_DONT_USE = $(SLICE_CTS_DONT_USE)

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_CTS_SCRIPTS)
	$(call layout,mbe_slice,do-cts)

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/4_cts.odb
	$(call layout,mbe_slice,do-route)

$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/5_route.odb
	$(call layout,mbe_slice,do-finish)

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.odb
	$(call layout,mbe_slice,do-gds)

$(SLICE_FINAL)/mbe_slice.gds: $(SLICE_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(SLICE_FINAL)/mbe_slice.def: $(SLICE_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(SLICE_RESULTS)/6_final.def $@

# placed views for the early sign-off
SLICE_VIEWS := $(SLICE)/views
views-slice: $(SLICE_VIEWS)/mbe_slice_placed.def $(SLICE_VIEWS)/mbe_slice_placed.lef $(SLICE)/mbe_slice_placed.png

$(SLICE_VIEWS)/mbe_slice_placed.def $(SLICE_VIEWS)/mbe_slice_placed.lef &: $(SLICE_RESULTS)/3_place.odb flow/scripts/slice_views.tcl
	mkdir -p $(SLICE_VIEWS)
	VIEW_ODB=$< VIEW_DEF=$(SLICE_VIEWS)/mbe_slice_placed.def VIEW_LEF=$(SLICE_VIEWS)/mbe_slice_placed.lef \
	  $(call layout_script,flow/scripts/slice_views.tcl) > $(SLICE_VIEWS)/views.log 2>&1

# routed views for the top: the abstract, and a timing model of each corner, each
# written by a run of its own; scan_en is left free, so that the models hold
# the shift paths too
SLICE_CORNERS := slow typical fast
views-final-slice: $(SLICE_VIEWS)/mbe_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/mbe_slice_$(corner).lib)

$(SLICE_VIEWS)/mbe_slice.lef: $(SLICE_RESULTS)/6_final.odb flow/scripts/slice_views.tcl
	mkdir -p $(@D)
	VIEW_ODB=$< VIEW_LEF=$@ $(call layout_script,flow/scripts/slice_views.tcl) > $(SLICE_VIEWS)/lef.log 2>&1

$(SLICE_VIEWS)/mbe_slice_views.sdc: constraints/mbe_slice.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(SLICE_VIEWS)/mbe_slice_%.lib: $(SLICE_RESULTS)/6_final.odb $(SLICE_VIEWS)/mbe_slice_views.sdc \
  flow/scripts/slice_timing_view.tcl flow/scripts/slice_corners.tcl
	TIMING_CORNERS=$* SCRIPTS=flow/scripts SCAN_EN_FREE=1 VIEW_ODB=$< VIEW_SPEF=$(SLICE_RESULTS)/6_final.spef \
	  VIEW_SDC=$(SLICE_VIEWS)/mbe_slice_views.sdc VIEW_LIB=$@ \
	  $(call layout_script,flow/scripts/slice_timing_view.tcl) > $(SLICE_VIEWS)/lib_$*.log 2>&1

# clock trees of the routed slice and top in each mode and corner: insertion, skew and
# the slew at every tree pin. Each level is held to the clock path slew limit that its
# constraints set, and the slice in the functional mode also to 60 ps of skew and to
# 300 ps of insertion, its share of the engine's budget from the top's clock port. A
# level whose constraints set no slew limit is reported against the slice's limit as
# information. Each level's database, parasitics, constraints and log folder can be
# given on the command line, so that a changed layout is judged by the same rule.
# The top reads the slice's timing views by name, so that they are never rebuilt here.
CLOCK_MODES := func shift
CLOCK_LEVELS := mbe_slice lovat_mbe
CLOCK_ODB_mbe_slice := $(call layout_results,mbe_slice)/6_final.odb
CLOCK_SPEF_mbe_slice := $(call layout_results,mbe_slice)/6_final.spef
CLOCK_ODB_lovat_mbe := $(call layout_results,lovat_mbe)/6_final.odb
CLOCK_SPEF_lovat_mbe := $(call layout_results,lovat_mbe)/6_final.spef
CLOCK_SDC_mbe_slice_func := constraints/mbe_slice.sdc
CLOCK_SDC_mbe_slice_shift := constraints/mbe_slice_shift.sdc
CLOCK_SDC_lovat_mbe_func := constraints/lovat_mbe.sdc
CLOCK_SDC_lovat_mbe_shift := constraints/lovat_mbe_shift.sdc
CLOCK_OUT_mbe_slice := $(BUILD)/mbe_slice/clock
CLOCK_OUT_lovat_mbe := $(BUILD)/lovat_mbe/clock
CLOCK_LIMITS_mbe_slice_func := CLOCK_INSERTION_LIMIT=300 CLOCK_SKEW_LIMIT=60
CLOCK_SLEW_REFERENCE := $(shell sed -n 's/.*-clock_path \([0-9.]*\).*/\1/p' constraints/mbe_slice.sdc)
CLOCK_LIBS_lovat_mbe = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib \
  $(abspath $(SLICE_VIEWS))/mbe_slice_$(1).lib

# $(call clock_report,LEVEL,MODE,CORNER,LOG[,SDC,ODB,SPEF])
clock_report = TIMING_CORNERS=$(3) SCRIPTS=flow/scripts CLOCK_LEVEL=$(1) CLOCK_MODE=$(2) \
  CLOCK_SDC=$(or $(5),$(CLOCK_SDC_$(1)_$(2))) $(CLOCK_LIMITS_$(1)_$(2)) \
  CLOCK_SLEW_REFERENCE=$(CLOCK_SLEW_REFERENCE) CLOCK_LIBS="$(call CLOCK_LIBS_$(1),$(3))" \
  CLOCK_ODB=$(or $(6),$(CLOCK_ODB_$(1))) CLOCK_SPEF=$(or $(7),$(CLOCK_SPEF_$(1))) \
  $(call layout_script,flow/scripts/slice_clock_report.tcl) > $(4) 2>&1

clock-report-slice: $(foreach level,$(CLOCK_LEVELS),$(CLOCK_ODB_$(level))) \
  flow/scripts/slice_clock_report.tcl flow/scripts/slice_corners.tcl \
  $(foreach level,$(CLOCK_LEVELS),$(foreach mode,$(CLOCK_MODES),$(CLOCK_SDC_$(level)_$(mode))))
	mkdir -p $(foreach level,$(CLOCK_LEVELS),$(CLOCK_OUT_$(level)))
	@status=0; \
	$(foreach level,$(CLOCK_LEVELS),$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(SLICE_CORNERS), \
	  log=$(CLOCK_OUT_$(level))/$(mode)_$(corner).log; \
	  $(call clock_report,$(level),$(mode),$(corner),$$log); code=$$?; grep '^clock report' $$log; \
	  if [ $$code -ne 0 ] || ! grep -q '^clock report $(level) $(mode) $(corner): pass$$' $$log; then \
	    echo "clock report $(level) $(mode) $(corner): FAIL, exit $$code (see $$log)"; status=1; fi;))) \
	exit $$status

# the report must fail on a slew limit that no tree can meet, with slew among its reasons
# (other reasons may come first)
clock-report-slice-selftest: $(CLOCK_ODB_mbe_slice) flow/scripts/slice_clock_report.tcl
	mkdir -p $(SLICE)/clock
	! CLOCK_SLEW_LIMIT=1 $(call clock_report,mbe_slice,func,slow,$(SLICE)/clock/selftest.log)
	grep -Eq '^clock report mbe_slice func slow: FAIL \((.*, )?slew\)$$' $(SLICE)/clock/selftest.log
	@echo "clock report: fails on a slew limit of 1 ps"

$(SLICE)/mbe_slice_placed.png: $(SLICE_VIEWS)/mbe_slice_placed.def flow/scripts/slice_image.tcl
	IMAGE_DEF=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/scripts/slice_image.tcl > $(SLICE)/image.log 2>&1

early-slice: $(SLICE_VIEWS)/mbe_slice_placed.def
	signoff run signoff/mbe_slice.toml --early $<

# simulation and lint
sim:
	mkdir -p $(BUILD)/sim
	@for run in $(SIM_RUNS); do \
	  $(call simulate,$$run,$(BUILD)/sim/$$run.log); status=$$?; \
	  if [ $$status -eq 0 ] && grep -q 'BENCH PASS' $(BUILD)/sim/$$run.log; then \
	    echo "$$run: pass"; else echo "$$run: FAIL (see $(BUILD)/sim/$$run.log)"; failed=1; fi; \
	done; test -z "$$failed"

# the minimum-length resets from random flop values in the design: seeds 1 to 6 assert both resets
# together (odd) or the core reset and then the register-file reset (even), seeds 7 and 8 the
# register-file reset and then the core reset
RESET_START_SEEDS := 1 2 3 4 5 6 7 8
.PHONY: sim-reset-start
sim-reset-start:
	$(if $(value simulate_random_start),,$(error simulate_random_start is not defined in tools/tools.mk))
	mkdir -p $(BUILD)/sim
	@for seed in $(RESET_START_SEEDS); do \
	  if [ $$seed -gt 6 ]; then order=rf_first; elif [ $$((seed % 2)) -eq 1 ]; then order=together; else order=core_first; fi; \
	  log=$(BUILD)/sim/reset_start_$$seed.log; \
	  $(call simulate_random_start,reset_start,$$seed,+order=$$order,$$log); status=$$?; \
	  if [ $$status -eq 0 ] && grep -q 'BENCH PASS' $$log; then \
	    echo "reset_start seed $$seed ($$order): pass"; else echo "reset_start seed $$seed ($$order): FAIL (see $$log)"; failed=1; fi; \
	done; test -z "$$failed"

# clock gate enables that cost only power: each patch in tests/mutants is applied to a copy of the
# RTL, and at least one idle run must fail on it with the message that its "# expect:" line gives.
# The same runs must pass on an unpatched copy and count its gates.
GATE_MUTANTS := $(sort $(wildcard tests/mutants/*.patch))
GATE_MUTANT_RUNS := idle idle_layer
GATE_MUTANT_DIR := $(BUILD)/gate_mutants
.PHONY: check-gate-mutants
check-gate-mutants:
	@test -n "$(GATE_MUTANTS)" || { echo "check-gate-mutants: no patch in tests/mutants"; exit 1; }
	@for patch in unpatched $(GATE_MUTANTS); do \
	  name=$$(basename $$patch .patch); dir=$(GATE_MUTANT_DIR)/$$name; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/rtl || exit 1; \
	  if [ $$name != unpatched ] && ! patch -s -p1 -d $$dir < $$patch; then \
	    echo "$$name: FAIL, the patch does not apply"; failed=1; continue; fi; \
	  $(MAKE) --no-print-directory sim BUILD=$$dir SIM_RUNS="$(GATE_MUTANT_RUNS)" \
	    RTL="$(patsubst rtl/%,$$dir/rtl/%,$(RTL))" > $$dir/sim.log 2>&1; status=$$?; \
	  if [ $$name = unpatched ]; then \
	    watched=$$(grep -lE '^[a-z_]+: [1-9][0-9]* clock gates watched' $$dir/sim/*.log | wc -l); \
	    if [ $$status -eq 0 ] && [ $$watched -eq $(words $(GATE_MUTANT_RUNS)) ]; then \
	      echo "$$name: $(GATE_MUTANT_RUNS) pass"; grep -h 'clock gates watched' $$dir/sim/*.log; \
	    else echo "$$name: FAIL (see $$dir/sim.log)"; failed=1; fi; \
	    continue; fi; \
	  expect=$$(sed -n 's/^# expect: //p' $$patch); caught=; \
	  for run in $(GATE_MUTANT_RUNS); do \
	    if [ -n "$$expect" ] && grep -qE "^BENCH FAIL $$run: .*$$expect" $$dir/sim/$$run.log; then caught="$$caught $$run"; fi; \
	  done; \
	  if [ -n "$$caught" ]; then \
	    echo "$$name: caught by$$caught"; grep -h '^BENCH FAIL' $$dir/sim/*.log; \
	  else echo "$$name: FAIL, not caught (see $$dir/sim.log)"; failed=1; fi; \
	done; test -z "$$failed"

lint:
	$(lint_rtl)

clean:
	rm -rf $(BUILD)/*
