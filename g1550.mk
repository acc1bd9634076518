include Makefile

# The 1.55 GHz grade is release 1.3's function at a 645 ps core clock. Its sources are a
# copy of release 1.3's (the frozen sources with the patches in eco/), with the grade's
# own patches in g1550/ applied after them, and it is built by the same rules, run in
# that copy, into a folder of its own. Nothing that release 1.3's build reads changes.
G1550 := $(BUILD)/g1550
G1550_SRC := $(G1550)/src
G1550_TREE := Makefile checks.mk targets.mk eco.mk tools flow scripts rtl tb tests model constraints \
  design.json designs signoff eco
G1550_FILES := $(shell find $(G1550_TREE) -type f -not -path '*/__pycache__/*')
G1550_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard g1550/*.patch))

.PHONY: g1550-source g1550-design g1550-slice g1550-top g1550-layout

# the copy: files that come out unchanged keep their times, so that only what a
# patch touches is built again
g1550-source: $(G1550_SRC)/done
$(G1550_SRC)/done: $(G1550_FILES) $(G1550_PATCHES)
	rm -rf $(G1550)/stage && mkdir -p $(G1550)/stage $(G1550_SRC)
	tar cf - $(G1550_TREE) | tar xf - -C $(G1550)/stage
	for patch in $(G1550_PATCHES); do patch -d $(G1550)/stage -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	rsync -rc --delete $(G1550)/stage/ $(G1550_SRC)/
	rm -rf $(G1550)/stage
	touch $@

# design descriptions of both levels, naming the copy's files
G1550_DESIGNS := $(G1550)/design.json $(G1550)/mbe_slice.json
g1550-design: $(G1550_DESIGNS)
$(G1550)/design.json: $(G1550_SRC)/done scripts/grade_design.py
	python3 scripts/grade_design.py $(G1550_SRC) design.json $@

$(G1550)/mbe_slice.json: $(G1550_SRC)/done scripts/grade_design.py
	python3 scripts/grade_design.py $(G1550_SRC) designs/mbe_slice.json $@

# the grade's settings of the rules themselves; those of each layout stage are in flow/g1550/
# SLVT is the grade's lever on speed, within a third of the cells, so the slice's logic
# may take it like its clock tree
G1550_SETTINGS := SLICE_SLVT_CELLS=
# the grade's layout settings and hooks restart the stages that read them
G1550_SETTINGS += TOP_CONFIG='flow/lovat_mbe/config.mk flow/g1550/lovat_mbe.mk' \
  TOP_CTS_SCRIPTS='flow/lovat_mbe/clock.mk flow/scripts/top_post_cts.tcl constraints/lovat_mbe.sdc'
# the grade's layouts are made with eight threads; the router's results repeat exactly
# only at a fixed thread count
G1550_THREADS ?= 8
G1550_MAKE = $(MAKE) --no-print-directory -C $(G1550_SRC) BUILD=$(abspath $(G1550)) THREADS=$(G1550_THREADS) \
  $(G1550_SETTINGS)

# The slice is finished and its views written before the top starts, because the
# top's layout names them by their full paths, which no rule makes.
g1550-slice: $(G1550_SRC)/done
	$(G1550_MAKE) macro-views synth-slice final-slice views-final-slice

g1550-top: $(G1550_SRC)/done
	$(G1550_MAKE) synth-top final-top

g1550-layout:
	$(MAKE) -f g1550.mk g1550-slice
	$(MAKE) -f g1550.mk g1550-top

# the grade's own checks, with its published latency and its macro powers
# The SRAMs' stated powers scale with the clock: 3 and 8 mW at 1.41 GHz are 3.30 and
# 8.79 mW at 1.55 GHz. The bench runs at the grade's clock in the power check.
# Each window is the published latency of the stream port registers followed by the
# ps that a register may take the clock before and after the neighbours: the port
# paths' slacks at zero offset on the grade's layout (run R37: input setup 30.4 ps and
# input hold 60.5 ps at SS, output hold 43.7 ps and input hold 31.3 ps at FF), rounded
# down. The published latency is the middle of the range of figures whose window holds
# every register (321.9 to 363.5 ps at SS, 199.4 to 248.7 ps at FF), so that the
# neighbours have the same room on either side.
G1550_LATENCY_WINDOW_slow := 343 30 60
G1550_LATENCY_WINDOW_fast := 224 43 31
G1550_CHECK_SETTINGS = LATENCY_WINDOW_slow='$(G1550_LATENCY_WINDOW_slow)' \
  LATENCY_WINDOW_fast='$(G1550_LATENCY_WINDOW_fast)' \
  OWN_MACRO_MW='fakeregfile_128x64 3.30 fakeram7_256x256 8.79' POWER_PERIOD_NS=0.645
G1550_CHECKS := flat-timing check-latency clock-report-slice check-slvt check-gating check-power ir-map check-xprop \
  check-scan check-targets

.PHONY: g1550-checks
g1550-checks:
	$(G1550_MAKE) -k $(G1550_CHECKS) $(G1550_CHECK_SETTINGS)

# both levels rebuilt to GDS, the sign-off command on each, the own checks and the
# drop-in check against release 1.3; every step runs, and any failure fails
# G1550_SIGNOFF_OPTIONS=--record writes the grade's figures into runs/signoff.csv, which
# later runs compare with
G1550_SIGNOFF_OPTIONS ?=
.PHONY: signoff-g1550
signoff-g1550:
	$(MAKE) -f g1550.mk g1550-layout g1550-design
	status=0; \
	signoff run signoff/mbe_slice_g1550.toml -j $(SIGNOFF_JOBS) $(G1550_SIGNOFF_OPTIONS) || status=1; \
	signoff run signoff/lovat_mbe_g1550.toml -j $(SIGNOFF_JOBS) $(G1550_SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) -f g1550.mk g1550-checks || status=1; \
	$(MAKE) -f g1550.mk g1550-dropin || status=1; \
	exit $$status

# hand-off views of the grade, into build/g1550/handoff
.PHONY: handoff-g1550
handoff-g1550: g1550-layout
	$(G1550_MAKE) handoff $(G1550_CHECK_SETTINGS)

# the sign-off command's lock and design checks at both levels and its bench check at the
# top. The slice's bench check runs the engine's bench through the top, as the top's does,
# from the same files (its own probe aside), and its compilation holds some 13 GB for half
# an hour: a third such compilation beside the changed top's and the top's would not fit
# the machine's memory, and one after them would take CI past the hour. The slice's bench
# check runs in the grade's whole run (signoff-g1550).
.PHONY: g1550-function g1550-function-slice g1550-function-top
g1550-function:
	$(MAKE) -f g1550.mk -j 2 g1550-function-slice g1550-function-top

g1550-function-slice: $(G1550_DESIGNS)
	signoff run signoff/mbe_slice_g1550.toml --only lock,design --out $(SIGNOFF_OUT)/function_slice_g1550

g1550-function-top: $(G1550_DESIGNS)
	signoff run signoff/lovat_mbe_g1550.toml --only lock,design,bench --out $(SIGNOFF_OUT)/function_top_g1550

# CI on the grade: the sign-off command's lock and design checks at both levels and its
# bench check at the top. The grade's layouts are left to its whole run, since CI must stay within the hour
# with release 1.3's own flows in it.
.PHONY: ci-g1550
ci-g1550: g1550-function

# The test command: release 1.3's CI and the grade's checks side by side. The bench
# compilations of the sign-off command (about half an hour and 13 GB each, one for the
# changed top and one for the grade) set the time of CI, so they run beside the layout
# flows rather than before them. Release 1.3's steps are those of `make ci` (checks.mk,
# one of release 1.3's build inputs, where they run in series), split here into what
# comes first, the function checks and the layout flows; ci-steps holds the split to
# `make ci`'s steps and order. What comes first, and the copies of the sources that the
# ECO and the grade build from, are made in series before the split, since the copies
# read the test cases that check-cases writes again and both halves read the ECO's.
# Each part then writes into folders of its own.
.PHONY: ci-all ci-release13 ci-prep ci-function ci-layout ci-steps ci-steps-selftest
ci-all: ci-steps ci-steps-selftest
	$(MAKE) -f g1550.mk ci-prep
	$(MAKE) -f g1550.mk $(ECO)/design.json $(G1550_DESIGNS)
	$(MAKE) -f g1550.mk -j 2 ci-release13 ci-g1550

ci-release13:
	$(MAKE) -f g1550.mk -j 2 ci-function ci-layout

ci-prep: check-model check-cases macro-views macro-views-selftest sim-reset-start

ci-function:
	$(MAKE) -j 3 function-slice function-top eco-function

ci-layout:
	$(MAKE) synth-slice equiv-slice place-slice views-slice final-slice views-final-slice
	$(MAKE) synth-top place-top final-top
	$(MAKE) early-slice early-top check-targets check-targets-selftest check-slack flat-timing \
	  flat-timing-selftest clock-report-slice-selftest check-latency check-latency-selftest
	$(MAKE) equiv-final-slice equiv-final-top check-route check-route-selftest
	$(MAKE) eco-final eco-check-route eco-check-slack equiv-final-eco

G1550_CI_SPLIT := ci-prep,ci-function,ci-layout
ci-steps:
	python3 scripts/ci_steps.py checks.mk ci g1550.mk $(G1550_CI_SPLIT)

# the bad input: a split that leaves out the flat timing check
G1550_CI_BAD := $(CHECKS_DIR)/ci_steps_bad.mk
ci-steps-selftest:
	mkdir -p $(CHECKS_DIR)
	sed 's/ check-slack flat-timing / check-slack /' g1550.mk > $(G1550_CI_BAD)
	@$(call own_selftest,ci_steps_selftest,^FAIL ci steps: group 5 differs,python3 scripts/ci_steps.py checks.mk ci $(G1550_CI_BAD) $(G1550_CI_SPLIT))
	@echo "ci-steps-selftest: the check fails on a split that leaves out a step"

# drop-in: each level's outline, pins and pin order against release 1.3's, from the
# finished layouts and the abstracts; release 1.3's slice is release 1.2's. Release 1.3
# is built as its whole run builds it, the slice and its views before the top.
G1550_DROPIN_PAIRS := def:mbe_slice:$(SLICE_FINAL)/mbe_slice.def:$(G1550)/mbe_slice/final/mbe_slice.def \
  lef:mbe_slice:$(SLICE_VIEWS)/mbe_slice.lef:$(G1550)/mbe_slice/views/mbe_slice.lef \
  def:lovat_mbe:$(ECO)/final/lovat_mbe.def:$(G1550)/lovat_mbe/final/lovat_mbe.def \
  lef:lovat_mbe:$(ECO)/handoff/lovat_mbe.lef:$(G1550)/handoff/lovat_mbe.lef

.PHONY: g1550-dropin g1550-dropin-selftest
g1550-dropin:
	$(MAKE) synth-slice final-slice views-final-slice
	$(MAKE) synth-top final-top
	$(MAKE) eco-final eco-handoff
	$(MAKE) -f g1550.mk handoff-g1550
	@status=0; for pair in $(G1550_DROPIN_PAIRS); do \
	  python3 scripts/compare_pins.py $$(echo $$pair | tr ':' ' ') || status=1; \
	done; exit $$status

# the bad input: the slice's first signal pin moved east by 100 um
G1550_DROPIN_BAD := $(G1550)/checks/dropin_bad.def
g1550-dropin-selftest:
	mkdir -p $(dir $(G1550_DROPIN_BAD))
	awk '/^PINS/ {pins = 1} pins && /USE SIGNAL/ {signal = 1} signal && !moved && /FIXED \( / \
	  {sub(/FIXED \( /, "FIXED ( 1"); moved = 1} {print}' \
	  $(G1550)/mbe_slice/final/mbe_slice.def > $(G1550_DROPIN_BAD)
	@$(call own_selftest,dropin_selftest,^FAIL pins mbe_slice def: .*pins differ,python3 scripts/compare_pins.py def mbe_slice $(SLICE_FINAL)/mbe_slice.def $(G1550_DROPIN_BAD))
	@echo "g1550-dropin-selftest: the check fails on a slice whose first signal pin moved east"

# the top's pin table, written from release 1.3's top layout; run only when that layout changes
.PHONY: g1550-pin-table
g1550-pin-table: $(ECO)/final/lovat_mbe.def
	python3 scripts/pin_table.py $< flow/lovat_mbe/pins.txt \
	  "release 1.3's top layout (build/eco/final/lovat_mbe.def, make eco-final)"

# release 1.3's build inputs against the commit that signed it off: no file that its build
# reads may change, and scripts/ may only gain files
G1550_RELEASE13 ?= 9bda7c3
G1550_RELEASE13_INPUTS := Makefile checks.mk targets.mk eco.mk rtl tb tests eco constraints model design.json \
  designs flow/lovat_mbe flow/mbe_slice flow/scripts flow/grid tools ':(exclude)tools/README.rst' \
  signoff/lovat_mbe.toml signoff/mbe_slice.toml signoff/lovat_mbe_eco.toml signoff/lovat_mbe.limits.toml \
  signoff/mbe_slice.limits.toml signoff/pending
release13_inputs = git diff --stat --exit-code $(1) -- $(G1550_RELEASE13_INPUTS) && \
  git diff --stat --exit-code --diff-filter=MDRT $(1) -- scripts

.PHONY: g1550-release13-inputs g1550-release13-inputs-selftest
g1550-release13-inputs:
	$(call release13_inputs,$(G1550_RELEASE13))
	@echo "release 1.3's build inputs equal those of $(G1550_RELEASE13)"

# the bad input: release 1.2's commit, whose sources ECO 1 changed since
g1550-release13-inputs-selftest:
	@$(call own_selftest,release13_inputs_selftest,files? changed,$(call release13_inputs,8b312fe))
	@echo "g1550-release13-inputs-selftest: the check fails against release 1.2's commit"

# pictures of the grade's finished layouts and its drop maps, for runs/
.PHONY: g1550-pictures
g1550-pictures:
	mkdir -p $(G1550_SRC)/runs
	$(G1550_MAKE) pictures
	cp $(G1550_SRC)/runs/lovat_mbe_final.png runs/lovat_mbe_g1550_final.png
	cp $(G1550_SRC)/runs/mbe_slice_final.png runs/mbe_slice_g1550_final.png
	cp $(G1550)/ir/lovat_mbe_ir_vdd.png runs/lovat_mbe_g1550_ir_vdd.png
	cp $(G1550)/ir/lovat_mbe_ir_vss.png runs/lovat_mbe_g1550_ir_vss.png
