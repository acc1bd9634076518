R06 Slice through routing and its first whole sign-off
======================================================

The slice was taken from placement through its clock tree, routing, GDS and timing views, then through one whole run of the sign-off command. The excerpt of that run is ``runs/signoff_mbe_slice.txt``.

============================  ===============  ==============
Stage                         Setup SS (ps)    Hold FF (ps)
============================  ===============  ==============
Clock tree, estimated wires   -5.0             +10.1
Global route                  +4.9             +10.7
Final, flow's extraction      +13.7            +6.7
Sign-off, its own extraction  +18.1            +7.3
============================  ===============  ==============

Insertion at SS runs from 272 to 294 ps to the flops and 277 to 292 ps to the register files' clock pins, with 22 ps of skew and 48.8 ps of worst clock slew against the 60 ps limit. Sign-off gives a mean arrival of 0.261 ns, 18 ps of skew and 8.7 ps of skew at the port registers.

Fixes on the way:

=========================================================  ==========================  ===========
Problem                                                    Before                      After
=========================================================  ==========================  ===========
A track crossed a macro column's pin edge                  1,841 router violations     0
Slow clock-gate variants (about 80 ps setup) on the gate   -9.3 ps                     met
M5 straps too far apart in the slice grid                  1.15% drop                  0.30%
Two scan outputs without a port buffer                     electrical failed           passes
Tie net of a scan output kept the port's name              equivalence failed          passes
=========================================================  ==========================  ===========

Moving the register files' clock pins off the tree during the tree build and back afterwards spread the macros' clock arrivals from 110 to 504 ps and needed 4,500 hold buffers, so the tree builder keeps them as ordinary sinks and a check stops the flow if one is left off the tree.

Every check passed except two. ``gatesim`` failed every run from the random and all-ones start states, on the synthesized and on the final netlist, because the bench judged ``m_axis_tvalid`` in the first cycles of the reset, before the reset tree had acted. ``record`` had no row in ``runs/signoff.csv`` yet. The power of 134.9 mW is mostly the fake register-file view's placeholder power (116 mW), so power and drop are estimates.
