# clock tree
# LVT buffers, since the slices' own trees already take over a third of the insertion limit
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export POST_CTS_TCL = $(SCRIPTS)/top_post_cts.tcl
export TOP_SDC = $(PROJECT_DIR)/constraints/lovat_mbe.sdc
# the port delays follow the built tree, so timing is repaired in POST_CTS_TCL
# after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
# Flat timing counts the slices' registers into the mean arrival that the port budgets
# start from, which comes later than the top's own: on the stream ports' paths into
# the top's clock gates it read 19 ps under the top alone
export SETUP_SLACK_MARGIN = 20
