source $::env(SCRIPTS)/common_dont_use.tcl
source $::env(SCRIPTS)/slice_outline.tcl
