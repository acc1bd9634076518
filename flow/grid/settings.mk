# loads
# the top takes the full-load figure of 3 W/mm2 over its die, with the memories
# at their stated power and the logic sharing the rest evenly. In a slice the
# memories alone exceed that figure, so its logic takes the density that 3 W/mm2
# with half of it in memories gives on the planned die.
GRID_TOP_LOAD ?= die 3.0
GRID_SLICE_LOAD ?= logic 1.8
GRID_MACRO_MW := fakeram7_256x256 8 fakeregfile_128x64 3
GRID_TOP_BLOCKS := mbe_slice {fakeregfile_128x64 16}
GRID_FILL_CELLS := $(foreach vt,R L,DECAPx10_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# supply range and shares of the drop
GRID_SUPPLIES := 0.70 0.63
GRID_TOP_LIMIT := 2.0
GRID_SLICE_LIMIT := 0.4

# $(call grid_run,DEF,LEFS,OUT_DIR,LIMIT_PCT,BLOCKS,LOAD), one run a supply, side by side
grid_run = mkdir -p $(3) && jobs= && \
  for supply in $(GRID_SUPPLIES); do \
    rm -rf $(3)/$$supply; \
    GRID_DEF=$(1) GRID_LEFS="$(2)" GRID_OUT=$(3)/$$supply GRID_SUPPLY=$$supply \
    GRID_LIMIT_PCT=$(4) GRID_BLOCK_MACROS="$(5)" GRID_LOAD=$(word 1,$(6)) GRID_DENSITY=$(word 2,$(6)) \
    GRID_MACRO_MW="$(GRID_MACRO_MW)" GRID_FILL_CELLS="$(GRID_FILL_CELLS)" \
    openroad -no_init -threads 2 -exit flow/grid/grid_run.tcl > $(3)/$$supply.log 2>&1 & \
    jobs="$$jobs $$!"; \
  done; status=0; for job in $$jobs; do wait $$job || status=1; done; \
  for supply in $(GRID_SUPPLIES); do cat $(3)/$$supply/report.txt || status=1; done; exit $$status
