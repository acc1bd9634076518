# routing
# signals and the clock stay on M7 and below, the grid alone takes M8 and M9
export MIN_CLK_ROUTING_LAYER = M4
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export PRE_GLOBAL_ROUTE_TCL = $(SCRIPTS)/top_global_route.tcl
export VERTICAL_LAYER_ADJUSTMENT = 0.10
export POST_GLOBAL_ROUTE_TCL = $(SCRIPTS)/top_reroute.tcl
