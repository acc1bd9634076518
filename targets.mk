include tools/own_checks.mk

CHECKS_DIR ?= $(BUILD)/checks

# databases: the finished layout of a level where there is one, else the placed one
OWN_SLICE_ODB = $(firstword $(wildcard $(call layout_results,mbe_slice)/6_final.odb) \
  $(call layout_results,mbe_slice)/3_place.odb)
OWN_TOP_ODB = $(firstword $(wildcard $(call layout_results,lovat_mbe)/6_final.odb) \
  $(call layout_results,lovat_mbe)/3_6_place_repair_timing.odb)
own_spef = $(if $(filter %/6_final.odb,$(1)),$(patsubst %.odb,%.spef,$(1)))

OWN_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_MACRO_MODELS = tb/models/mbe_sim_pkg.sv tb/models/fakeram7_256x256.sv tb/models/fakeregfile_128x64.sv

own_check = CHECK_DIR=$(CHECKS_DIR) LAYOUT_COMMAND='$(call layout_script,)' \
  SIM_COMMAND='$(own_sim)' SIM_NETLIST_OPTIONS='$(own_sim_netlist)' SIM_ACTIVITY_OPTIONS='$(own_sim_activity)' \
  CELL_MODELS=$(OWN_CELL_MODELS) MACRO_MODELS='$(OWN_MACRO_MODELS)'

# A selftest passes only when its check fails with the verdict that the bad input must give.
# $(call own_selftest,NAME,PATTERN,COMMAND)
own_selftest = mkdir -p $(CHECKS_DIR) && { $(3); } > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
  cat $(CHECKS_DIR)/$(1).log; test $$status -ne 0 && grep -Eq '$(2)' $(CHECKS_DIR)/$(1).log

.PHONY: check-slvt check-slvt-selftest check-gating check-gating-selftest check-power check-power-selftest \
  check-power-x-selftest check-xprop check-xprop-selftest check-scan check-scan-selftest

# SLVT share of the placed standard cells over the engine
own_slvt = $(own_check) SLVT_TOP_DB=$(OWN_TOP_ODB) SLVT_SLICE_DB=$(1) SLVT_LEFS='$(2)' python3 scripts/slvt_share.py

check-slvt:
	@$(call own_slvt,$(OWN_SLICE_ODB))

# the bad input: the placed slice with every RVT cell renamed to its SLVT twin
OWN_PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
OWN_SLVT_LEFS = $(addprefix $(OWN_PLATFORM_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
OWN_SLVT_DEF = $(CHECKS_DIR)/slvt/mbe_slice_all_slvt.def

check-slvt-selftest:
	mkdir -p $(dir $(OWN_SLVT_DEF))
	sed 's/\(_ASAP7_75t_\)R /\1SL /' $(BUILD)/mbe_slice/views/mbe_slice_placed.def > $(OWN_SLVT_DEF)
	@$(call own_selftest,slvt_selftest,^FAIL slvt: .* are SLVT,$(call own_slvt,$(OWN_SLVT_DEF),$(OWN_SLVT_LEFS)))
	@echo "check-slvt-selftest: the check fails on a slice whose RVT cells are all SLVT"

# flops behind a clock gate over the engine; the reset synchronizer flops count as ungated
own_gating = $(own_check) GATING_TOP_DB=$(OWN_TOP_ODB) GATING_SLICE_DB=$(OWN_SLICE_ODB) \
  GATING_SYNC='*_sync.*' python3 scripts/gating_share.py

check-gating:
	@$(own_gating)

# no design reaches 100%, since the synchronizer flops count as ungated
check-gating-selftest:
	@$(call own_selftest,gating_selftest,^FAIL gating: .* limit 100%,GATING_LIMIT=100 $(own_gating))
	@echo "check-gating-selftest: the check fails on a limit of 100%"

# standard-cell power at idle and with blur off, against full load, with the macros
# reported beside it at their stated power, and the X time of each net class
# TOP_ODB and TOP_SPEF, where given, replace the top's layout, as for a changed engine.
# A level placed without a clock tree takes 60 ps at every clock pin, the sign-off
# limit of clock slew at the typical corner.
OWN_MACRO_MW := fakeregfile_128x64 3 fakeram7_256x256 8
own_power = $(own_check) POWER_MACRO_MW='$(OWN_MACRO_MW)' SLICE_ODB=$(OWN_SLICE_ODB) SLICE_SPEF=$(call own_spef,$(OWN_SLICE_ODB)) \
  TOP_ODB=$(or $(TOP_ODB),$(OWN_TOP_ODB)) TOP_SPEF=$(if $(TOP_ODB),$(TOP_SPEF),$(call own_spef,$(OWN_TOP_ODB))) \
  SLICE_LIB=$(BUILD)/mbe_slice/views/mbe_slice_typical.lib POWER_CLOCK_PORTS='clk axil_clk' POWER_CLOCK_SLEW=60 \
  BENCH_FILES='tb/mbe_tb_pkg.sv tb/mbe_tb.sv tests/power_window.sv' python3 scripts/power_ratio.py

check-power:
	@$(own_power)

check-power-selftest:
	@$(call own_selftest,power_selftest,^FAIL power idle: .* limit 0%,POWER_IDLE_LIMIT=0 POWER_BLUROFF_LIMIT=0 $(own_power))
	@echo "check-power-selftest: the check fails on limits of zero"

# the bad input: both idle windows moved to the start of the run, before the reset has acted
check-power-x-selftest:
	@$(call own_selftest,power_x_selftest,^FAIL power clock X idle: .*clock-gate enables,POWER_IDLE_FROM_NS=0 $(own_power))
	@echo "check-power-x-selftest: the check fails on idle windows that begin before the reset has acted"

# no control output unknown after reset, on the RTL and on the synthesized netlists
OWN_RTL_MODELS = tb/models/mbe_sim_pkg.sv tb/models/asap7_icg.sv tb/models/fakeram7_256x256.sv \
  tb/models/fakeregfile_128x64.sv
OWN_XPROP_RTL ?= $(RTL)
own_xprop_rtl = CHECK_NAME=xprop $(own_check) python3 scripts/sim_check.py xprop_rtl xcheck_tb \
  $(OWN_XPROP_RTL) $(OWN_RTL_MODELS) tests/xcheck_tb.sv +label=rtl
OWN_XPROP_TOP_NETLIST ?= $(BUILD)/lovat_mbe/synth/lovat_mbe.v
own_xprop_netlist = CHECK_NAME=xprop $(own_check) python3 scripts/sim_check.py --netlist xprop_netlist xcheck_tb \
  $(OWN_MACRO_MODELS) $(BUILD)/mbe_slice/synth/mbe_slice.v $(OWN_XPROP_TOP_NETLIST) \
  tests/xcheck_tb.sv +label=netlist

check-xprop:
	@$(own_xprop_rtl); status=$$?; $(own_xprop_netlist) && test $$status -eq 0

# the tightened limit: outputs judged from the first cycle, before the reset reaches the port registers
check-xprop-selftest:
	@$(call own_selftest,xprop_rtl_selftest,^FAIL xcheck rtl: .* outputs unknown,$(own_xprop_rtl) +check_from=1)
	@$(call own_selftest,xprop_netlist_selftest,^FAIL xcheck netlist: .* outputs unknown,$(own_xprop_netlist) +check_from=1)
	@echo "check-xprop-selftest: the check fails when outputs are judged before the reset has acted"

# scan shift through every chain, with the lengths traced from the databases
own_scan = $(own_check) SCAN_SLICE_ODB=$(OWN_SLICE_ODB) SCAN_TOP_ODB=$(OWN_TOP_ODB) SCAN_MACROS=tests/scan_macros.sv \
  python3 scripts/scan_shift.py

check-scan:
	@$(own_scan)

# the bad expectation: every chain one flop longer than traced
check-scan-selftest:
	@$(call own_selftest,scan_selftest,^FAIL scan: .* chains do not shift,$(own_scan) +expect_offset=1)
	@echo "check-scan-selftest: the check fails when each chain is expected one flop longer"

# static drop of each rail at 1.25 times full load, over the whole outline, from the
# databases and full-load reports of the last power check; a slice's own drop adds to
# the top's drop where the slice is fed
IR_DIR ?= $(BUILD)/ir
OWN_BUMPS = $(shell sed -n 's/^export BUMP_$(1) = //p' flow/lovat_mbe/config.mk)

.PHONY: ir-map
ir-map:
	@$(own_check) POWER_DIR=$(CHECKS_DIR)/power IR_DIR=$(IR_DIR) IR_SCALE=1.25 IR_SUPPLY=0.70 IR_LIMIT=3.0 \
	  IR_MACRO_MW='$(OWN_MACRO_MW)' IR_BUMP_PITCH=$(call OWN_BUMPS,PITCH) IR_BUMP_PAD=$(call OWN_BUMPS,PAD) \
	  python3 scripts/ir_map.py
