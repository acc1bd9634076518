source $::env(SCRIPTS)/scan_swap.tcl
source $::env(SCRIPTS)/common_clock_gates.tcl
