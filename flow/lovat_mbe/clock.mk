# clock tree
# LVT buffers, since the slices' own trees already take over a third of the insertion limit
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# The root wire runs 161 um up the spine from the clk pin on the south edge to the
# engine's clock gate at the centre of the die. The tree builder puts its first
# buffer at the pin, since the pin's outside driver is a BUFx4, and a BUFx12f every
# 80 um or so up the spine. The nets above the leaves stay on M6 and M7, whose wider
# tracks have the least resistance of the signal layers, with the tree builder's
# doubled width and spacing. A bound on the buffer distance moved the first buffer
# 42 um away from the pin, and that wire alone took 41 ps of slew at SS.
export MIN_CLK_ROUTING_LAYER = M6
# the slew that a clock gate's loads may see with placement parasitics, below the
# 60 ps clock path limit by more than routing added on the first layouts (47.0 ps
# estimated against 61.1 ps routed at SS)
export CLOCK_GATE_SLEW_TARGET = 42
export POST_CTS_TCL = $(SCRIPTS)/top_post_cts.tcl
export TOP_SDC = $(PROJECT_DIR)/constraints/lovat_mbe.sdc
# the port delays follow the built tree, so timing is repaired in POST_CTS_TCL
# after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
# The top's own timing counts the register interface's outputs in the shift mode
# from the mean arrival of its own registers, while flat timing counts them from that
# of every register of the engine, the slices' included, which comes later; with a
# margin of 10 ps those outputs held by -2.5 ps at FF in flat timing.
export HOLD_SLACK_MARGIN = 20
# Flat timing counts the slices' registers into the mean arrival that the port budgets
# start from, which comes later than the top's own: on the stream ports' paths into
# the top's clock gates it read 19 ps under the top alone
export SETUP_SLACK_MARGIN = 20
