source $::env(PLATFORM_DIR)/setRC.tcl

# clock nets are estimated on M5, where the tree is routed, in place of the platform's mixed figure
set_wire_rc -clock -layer M5
