--- a/constraints/lovat_mbe.sdc
+++ b/constraints/lovat_mbe.sdc
@@ -5,6 +5,9 @@
 create_clock -name axil_clk -period 1418 -waveform {0 709} [get_ports axil_clk]
 set_clock_uncertainty -setup 21 [get_clocks {core_clk axil_clk}]
 set_clock_uncertainty -hold 8 [get_clocks {core_clk axil_clk}]
+# clock slew at the slice's limit, so that the top's registers and clock gates
+# are clocked within the slews that the same cells are held to in the slice
+set_max_transition -clock_path 60 [all_clocks]
 
 # on-chip variation
 set_timing_derate -early 0.95 -cell_delay
--- a/constraints/lovat_mbe_shift.sdc
+++ b/constraints/lovat_mbe_shift.sdc
@@ -2,6 +2,9 @@
 create_clock -name scan_clk -period 10000 [get_ports {clk axil_clk}]
 set_clock_uncertainty -setup 21 [get_clocks scan_clk]
 set_clock_uncertainty -hold 8 [get_clocks scan_clk]
+# clock slew at the slice's limit, so that the top's registers and clock gates
+# are clocked within the slews that the same cells are held to in the slice
+set_max_transition -clock_path 60 [all_clocks]
 
 # on-chip variation
 set_timing_derate -early 0.95 -cell_delay
