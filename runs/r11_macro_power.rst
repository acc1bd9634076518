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

The top's second whole run (42 minutes at six jobs, excerpt in ``runs/signoff_lovat_mbe.txt``) passed 26 checks, among them slack (setup +19.5 ps, hold +9.6 ps), clocks (mean insertion 0.368 ns, skew 47 ps), LVS, equivalence, the RTL comparison, gate-level simulation, coverage, mutants (27 of 30 and 18 of 20), levels and the throughput goal. It failed three:

- ``power`` and ``ir`` did not run, because the configuration gave a macro power to the register files, which the top's layout holds only inside the slices. With that line removed, a run of those two checks alone passed: 321 mW at the typical corner and a drop of 1.88% against 2.0%.
- ``drc`` found 14 markers of M4.S.2 and 52 of M4.W.3, all at the register files' M4 pin edges inside the slices (for example at (29.65, 120.64), on the pin edge of the macro placed at x = 29.603 um in ``u_slice0``). The kit has no layout for the register file, so the slice's GDS holds it as an empty cell. At the slice's level the deck takes such a cell as its LEF pins, and the slice's deck run passed on the default draw of windows and on a second draw (``--seed 2``, 36 of 160 windows). Inside the slice at the top the cell stays empty, and the slice's M4 wires end on pins that are not drawn. The remedy is a pin view of the macro merged into the slice's GDS. The item stands in ``signoff/pending``.

The engine is therefore not signed off.
