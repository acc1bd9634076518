R11 Macro power in sign-off, and the second whole runs
======================================================

The first whole sign-off run of the top failed its static drop check at 3.49% (VDD) and 3.65% (VSS) against the top's share of 2.0%, with the worst points inside the slices. It also failed ``structure`` on the AXI4-Lite address bits 1:0, which the register file does not read (they are now listed with their reason). Every other check that had finished passed: lock, size, placement, design, grid, crossings, LVS, equivalence, macros, parasitics, electrical, slack, corners, power, routing, exceptions, constrained, clocks, sdc, coverage, bench, gatesim and the RTL comparison. The run was stopped during DRC, whose 185 windows were about 40% done after 36 minutes, once the cause of the drop was known.

Each slice counted at 136.7 mW, of which 116 mW was the register files' placeholder internal power in the kit's Liberty, about 7 mW a macro against the 3 mW that the specification states. Sign-off now reads copies of the two macro views without their internal power (``make macro-views``) and adds the stated power to each instance through ``[power]``. A copy that holds no internal power is refused (``make macro-views-selftest``).

=======================================  =============  ===========
Slice figure                             Before         After
=======================================  =============  ===========
power                                    136.7 mW       70.5 mW
macro power                              about 116 mW   50.3 mW
static drop in the slice                 0.29%          0.29%
=======================================  =============  ===========

The slice passed its second whole run (SIGNOFF PASS) with these views, with setup +10.2 ps at SS and hold +8.8 ps at FF, and ``runs/signoff.csv`` holds its figures. The top's second whole run follows below.
