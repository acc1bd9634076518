GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis: $(call synthesize,DESIGN,OUT_DIR)
synthesize = $(GATESYN) tools/synth.tcl $(1) $(2) $(THREADS) $(RTL) > $(2)/synth.log 2>&1

# the same on a copy of the sources in another folder: $(call synthesize_in,DESIGN,OUT_DIR,SOURCE_DIR)
synthesize_in = cd $(3) && $(GATESYN) $(abspath tools/synth.tcl) $(1) $(abspath $(2)) $(THREADS) $(RTL) \
  > $(abspath $(2))/synth.log 2>&1

# layout through OpenROAD-flow-scripts with laypnr in place of openroad; make takes the
# synthesized netlist and constraints as given (-o), so it never synthesizes again
# $(call layout,DESIGN,TARGETS)
layout_results = $(abspath $(BUILD))/$(1)/results/asap7/$(1)/base
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
  WORK_HOME=$(abspath $(BUILD))/$(1) \
  OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(abspath $(BUILD))/$(1)/synth/$(1).v \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  -o $(call layout_results,$(1))/1_2_yosys.v \
  -o $(call layout_results,$(1))/1_2_yosys.sdc \
  $(2)

# a script of OpenROAD commands on a saved stage: $(call layout_script,SCRIPT)
layout_script = $(LAYPNR) -exit $(1)

# settings that a timing script sources after its constraints and parasitics, so that
# laypnr times as the sign-off timer does
timing_settings = tools/timing_settings.tcl

# simulator: $(call simulate,RUN,LOG)
simulate = $(POPPY) sim --timescale 1ns/1ps $(SIM_FILES) --top $(SIM_TOP) +test=$(1) +seed=1 > $(2) 2>&1

# the same from random flop values in the engine: $(call simulate_random_start,RUN,SEED,PLUSARGS,LOG)
simulate_random_start = $(POPPY) sim --timescale 1ns/1ps $(SIM_FILES) --top $(SIM_TOP) +test=$(1) +seed=$(2) $(3) \
  --two-state=random:$(2) --two-state-module lovat_mbe > $(4) 2>&1

# lint of both levels, with the macro and clock gate models taken as given
lint_rtl = $(GATESYN) lint --rules chip --top lovat_mbe --top mbe_slice \
  $(foreach model,$(LINT_MODELS),--ours $(model)) $(RTL)

# equivalence of a synthesized netlist with the RTL; eqcheck refuses paths through links
# and inputs in its own folder, so it runs in the real folder with its inputs in in/
# $(call equivalence,DESIGN)
EQCHECK_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
equiv_dir = $(realpath $(BUILD))/$(1)/equiv
equivalence = rm -rf $(call equiv_dir,$(1)) && mkdir -p $(call equiv_dir,$(1))/in && \
  $(GATESYN) ref --top $(1) $(addprefix --lib ,$(EQCHECK_LIBS)) --findings $(call equiv_dir,$(1))/in/ref.found \
    -o $(call equiv_dir,$(1))/in/ref.v $(RTL) > $(call equiv_dir,$(1))/ref.log 2>&1 && \
  cp $(BUILD)/$(1)/synth/run/$(1).v $(call equiv_dir,$(1))/in/net.v && \
  cp -r $(BUILD)/$(1)/synth/run/hints $(call equiv_dir,$(1))/in/hints && \
  sed -e "s|TOP|$(1)|" -e "s|LIBS|$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQCHECK_LIBS),'$(lib)'))|" \
    tools/eqcheck_job.yaml > $(call equiv_dir,$(1))/job.yaml && \
  cd $(call equiv_dir,$(1)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1
comma := ,

# equivalence of a level's last layout netlist with the RTL, in the functional mode: scan_en
# held at 0 and the scan outputs taken off both sides; a top with two clocks checks no
# control rule, so glitches and crossings are left to the crossing check
# $(call equivalence_final,DESIGN,NETLIST,REFERENCE_OPTIONS,CLOCKS,CONTROL_LINE[,RTL_FILES[,OUT_NAME]])
EQCHECK_FINAL_LIBS = $(EQCHECK_LIBS) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib
equiv_final_dir = $(realpath $(BUILD))/$(1)/$(or $(2),equiv_final)
equivalence_final = rm -rf $(call equiv_final_dir,$(1),$(7)) && mkdir -p $(call equiv_final_dir,$(1),$(7))/in && \
  python3 scripts/equiv_netlist.py $(1) $(2) $(call equiv_final_dir,$(1),$(7))/in/net.v && \
  $(GATESYN) ref --top $(1) $(addprefix --lib ,$(EQCHECK_FINAL_LIBS)) $(3) --remove-port scan_out \
    --findings $(call equiv_final_dir,$(1),$(7))/in/ref.found -o $(call equiv_final_dir,$(1),$(7))/in/ref.v \
    $(or $(6),$(abspath $(RTL))) > $(call equiv_final_dir,$(1),$(7))/ref.log 2>&1 && \
  sed -e "s|TOP|$(1)|g" -e "s|LIBS|$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQCHECK_FINAL_LIBS),'$(lib)'))|" \
    -e "s|CLOCKS|$(4)|" -e "s|CONTROL|$(5)|" tools/eqcheck_final_job.yaml > $(call equiv_final_dir,$(1),$(7))/job.yaml && \
  cd $(call equiv_final_dir,$(1),$(7)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 && \
  grep -m1 'Verdict: EQUIVALENT' eqcheck.log
