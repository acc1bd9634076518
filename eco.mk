ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(RTL) $(SIM_FILES) design.json constraints/lovat_mbe.sdc constraints/lovat_mbe_shift.sdc \
  $(wildcard tests/*.sv tests/cases/* model/*.py)

.PHONY: eco-source eco-synth

# the changed engine's sources: a copy of the frozen ones with the patches applied in name
# order; files that come out unchanged keep their times, so that only what a patch
# touches is built again
eco-source: $(ECO_SRC)/done
$(ECO_SRC)/done: $(ECO_SOURCES) $(ECO_PATCHES)
	rm -rf $(ECO)/stage && mkdir -p $(ECO)/stage $(ECO_SRC)
	tar cf - rtl tb tests model constraints design.json | tar xf - -C $(ECO)/stage
	for patch in $(ECO_PATCHES); do patch -d $(ECO)/stage -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	rsync -rc --delete $(ECO)/stage/ $(ECO_SRC)/
	rm -rf $(ECO)/stage
	touch $@

$(ECO_SRC)/%: $(ECO_SRC)/done ;

# the changed engine's netlist, replaced only when it changed
ECO_NETLIST := $(ECO)/synth/lovat_mbe.v
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO)/synth/run/done ;
$(ECO)/synth/run/done: $(addprefix $(ECO_SRC)/,$(RTL) constraints/lovat_mbe.sdc) tools/synth.tcl
	mkdir -p $(@D)
	$(call synthesize_in,lovat_mbe,$(@D),$(ECO_SRC))
	cmp -s $(@D)/lovat_mbe.v $(ECO_NETLIST) || cp $(@D)/lovat_mbe.v $(ECO_NETLIST)
	touch $@

# the changed engine's design description, naming the patched copies
$(ECO)/design.json: $(ECO_SRC)/done scripts/eco_design.py
	python3 scripts/eco_design.py $(ECO_SRC) $@

# the changed registers' cones, matched against the released layout
ECO_BASE := $(call layout_results,lovat_mbe)
ECO_RESULTS := $(patsubst %/base,%/eco,$(ECO_BASE))
ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7
ECO_LEFS := $(addprefix $(ECO_PLATFORM)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef fakeregfile_128x64.lef) $(BUILD)/mbe_slice/views/mbe_slice.lef
ECO_FUNCTIONS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO OA INVBUF SIMPLE, \
  $(wildcard $(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))

.PHONY: eco-cones eco-route eco-final
eco-cones: $(ECO)/cones/plan.tcl
$(ECO)/cones/plan.tcl: $(ECO_NETLIST) $(ECO_BASE)/6_final.odb scripts/eco_cones.py
	mkdir -p $(@D)
	python3 scripts/eco_cones.py $(ECO_NETLIST) $(ECO_BASE)/6_final.v $(ECO_BASE)/6_final.def $@ \
	  $(ECO_LEFS) $(ECO_FUNCTIONS) > $(@D)/cones.log 2>&1 || { cat $(@D)/cones.log; rm -f $@; exit 1; }
	grep -v -e '^eco cones: endpoint ' -e ' stitched after ' $(@D)/cones.log || true

# the patch on the released routed top: new cells placed with the released ones held,
# the clock path slew mended, repairs, the changed nets routed again, fill
ECO_CLOCK_SLEW_LIMIT := $(shell sed -n 's/.*-clock_path \([0-9.]*\).*/\1/p' eco/constraints.patch | head -1)
eco-route: $(ECO_RESULTS)/5_route.odb
$(ECO_RESULTS)/5_route.odb: $(ECO)/cones/plan.tcl $(ECO_BASE)/6_final.odb flow/scripts/eco_top.tcl \
  flow/scripts/eco_clock_slew.tcl flow/scripts/slice_corners.tcl $(ECO_SRC)/constraints/lovat_mbe.sdc $(timing_settings)
	mkdir -p $(@D)
	ECO_THREADS=$(THREADS) ECO_OUT_DIR=$(@D) SCRIPTS=flow/scripts ECO_PLAN=$(ECO)/cones/plan.tcl \
	  ECO_SLICE_LIB=$(BUILD)/mbe_slice/views/mbe_slice_slow.lib ECO_START_ODB=$(ECO_BASE)/6_final.odb \
	  ECO_START_SPEF=$(ECO_BASE)/6_final.spef ECO_SDC=$(ECO_SRC)/constraints/lovat_mbe.sdc \
	  TIMING_SETTINGS=$(timing_settings) ECO_CLOCK_SLEW_LIMIT=$(ECO_CLOCK_SLEW_LIMIT) \
	  $(call layout_script,flow/scripts/eco_top.tcl) > $(ECO)/eco_route.log 2>&1 || { tail -20 $(ECO)/eco_route.log; exit 1; }
	grep -E '^eco' $(ECO)/eco_route.log

# the finished layout: the top's own final steps, as a variant of its flow
eco-final: $(ECO)/final/lovat_mbe.def $(ECO)/final/lovat_mbe.gds $(ECO)/design.json
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb flow/lovat_mbe/finish.mk flow/scripts/top_final_rc.tcl
	$(call layout,lovat_mbe,FLOW_VARIANT=eco do-finish)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(TOP_SLICE_GDS)
	$(call layout,lovat_mbe,FLOW_VARIANT=eco do-gds)

$(ECO)/final/lovat_mbe.def: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO)/final/lovat_mbe.gds: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# the project's own checks on the changed engine: the released slices under the changed top
# The changed top publishes its own stream port latency, since the slew repair on the
# root of the core clock moves every sink by some 10 ps at SS.
ECO_LATENCY_WINDOW_slow := 367 84 82
ECO_LATENCY_WINDOW_fast := 222 44 39
ECO_CHECK_SETTINGS = FLAT_TOP_RESULTS=$(ECO_RESULTS) FLAT_OUT=$(ECO)/flat \
  FLAT_SDC_func=$(ECO_SRC)/constraints/lovat_mbe.sdc FLAT_SDC_shift=$(ECO_SRC)/constraints/lovat_mbe_shift.sdc \
  LATENCY_TOP_RESULTS=$(ECO_RESULTS) LATENCY_SDC_FILE=$(ECO_SRC)/constraints/lovat_mbe.sdc LATENCY_OUT=$(ECO)/latency \
  LATENCY_WINDOW_slow='$(ECO_LATENCY_WINDOW_slow)' LATENCY_WINDOW_fast='$(ECO_LATENCY_WINDOW_fast)' \
  CLOCK_LEVELS=lovat_mbe CLOCK_ODB_lovat_mbe=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF_lovat_mbe=$(ECO_RESULTS)/6_final.spef \
  CLOCK_SDC_lovat_mbe_func=$(ECO_SRC)/constraints/lovat_mbe.sdc \
  CLOCK_SDC_lovat_mbe_shift=$(ECO_SRC)/constraints/lovat_mbe_shift.sdc CLOCK_OUT_lovat_mbe=$(ECO)/clock \
  OWN_TOP_ODB=$(ECO_RESULTS)/6_final.odb TOP_ODB=$(ECO_RESULTS)/6_final.odb TOP_SPEF=$(ECO_RESULTS)/6_final.spef \
  TOP_PLACED_ODB=$(ECO_RESULTS)/6_final.odb CHECKS_DIR=$(ECO)/checks IR_DIR=$(ECO)/ir \
  OWN_XPROP_TOP_NETLIST=$(ECO_NETLIST) OWN_XPROP_RTL="$(addprefix $(ECO_SRC)/,$(RTL))"
ECO_CHECKS := flat-timing check-latency clock-report-slice check-slvt check-gating check-power ir-map check-xprop \
  check-scan check-targets

.PHONY: eco-checks
eco-checks: $(ECO_RESULTS)/6_final.odb $(ECO_NETLIST)
	mkdir -p $(ECO)/checks
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) $(ECO_CHECK_SETTINGS)

# hand-off views of release 1.3: the released slice and the changed top
.PHONY: eco-handoff
eco-handoff: $(ECO)/final/lovat_mbe.gds
	$(MAKE) --no-print-directory handoff HANDOFF=$(ECO)/handoff HANDOFF_RESULTS_lovat_mbe=$(ECO_RESULTS) \
	  HANDOFF_GDS_lovat_mbe=$(ECO)/final/lovat_mbe.gds HANDOFF_SDC_DIR=$(ECO_SRC)/constraints \
	  LATENCY_WINDOW_slow='$(ECO_LATENCY_WINDOW_slow)' LATENCY_WINDOW_fast='$(ECO_LATENCY_WINDOW_fast)'

# CI on the changed engine: the sign-off command's lock, design and bench checks, the
# router's violations and unrouted nets, routed slack against the open items, and the
# routed netlist proved equal to the patched RTL
.PHONY: eco-function eco-check-route eco-check-slack equiv-final-eco
eco-function: $(ECO)/design.json
	signoff run signoff/lovat_mbe_eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)/function_eco

eco-check-route: $(ECO_RESULTS)/6_final.odb
	ROUTE_LEVEL=lovat_mbe_eco ROUTE_ODB=$(ECO_RESULTS)/6_final.odb ROUTE_DRC_REPORT=$(ECO_RESULTS)/eco_drc.rpt \
	  $(call layout_script,flow/scripts/check_route.tcl)

eco-check-slack: $(ECO_RESULTS)/6_final.odb
	SLACK_LEVEL=lovat_mbe_eco SLACK_STAGE=routed SLACK_ODB=$(ECO_RESULTS)/6_final.odb \
	  SLACK_SPEF=$(ECO_RESULTS)/6_final.spef SLACK_SDC=$(ECO_SRC)/constraints/lovat_mbe.sdc \
	  SLACK_SETTINGS=$(timing_settings) SLACK_BLOCK_LIB=$(BUILD)/mbe_slice/views/mbe_slice_slow.lib \
	  $(call layout_script,flow/scripts/check_slack.tcl)

equiv-final-eco: $(ECO_RESULTS)/6_final.odb
	$(call equivalence_final,lovat_mbe,$(ECO_RESULTS)/6_final.v,--blackbox mbe_slice,'clk'$(comma) 'axil_clk',control_rule: off,$(abspath $(addprefix $(ECO_SRC)/,$(RTL))),equiv_eco)
