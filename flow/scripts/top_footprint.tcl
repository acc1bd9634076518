# blocks first, since the pins keep clear of them
source $::env(SCRIPTS)/top_blocks.tcl
source $::env(SCRIPTS)/top_pins.tcl
