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
G1550_MAKE = $(MAKE) --no-print-directory -C $(G1550_SRC) BUILD=$(abspath $(G1550)) THREADS=$(THREADS) \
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
