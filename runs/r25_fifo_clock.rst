R25 The FIFO macros on the register tree, and the engine's skew over every sink
==============================================================================

A review of the SLVT slice tree (third review, case T1) read the flat timing of R24 against the requirement of 120 ps of skew across the engine. The flat check had judged only the sinks behind the engine gate, 35,325 of the 36,005 core-clock sinks, and reported the rest without judging them. Over all of them the skew was 146.6 ps at SS.

Cause
-----

The two FIFO macros were the only outliers: 292.7 and 293.1 ps at SS, where every other sink outside the engine gate lay between 390.0 and 415.6 ps and the latest slice register at 439.3 ps. The tree builder gives each FIFO macro a leaf of its own (``clkbuf_leaf_1_clk`` and ``clkbuf_leaf_2_clk``) and balanced them against the slices' clock pins, not against the registers behind them. In R21 the same builder had put them at 414.7 to 419.5 ps; the slices' shorter trees of R23 moved the slices' pins later and the macros earlier. Timing still passed (FIFO ``ce_in`` setup +77.9 ps at SS), so only the skew figure showed it.

Fix
---

The top's clock tree hook now moves each FIFO macro's clock pin to the nearest leaf of the core clock whose registers arrive within 10 ps of the mean over all such leaves at SS, and removes the macro's own leaf buffer once it has no loads:

::

  fifo clock: u_fifo.g_macro\[0\].u_ram.u_macro from clknet_leaf_1_clk (299.8 ps) to clknet_leaf_12_clk (registers at 379.0 ps, mean of leaves 388.0 ps, 21.7 um away)
  fifo clock: u_fifo.g_macro\[1\].u_ram.u_macro from clknet_leaf_2_clk (299.9 ps) to clknet_leaf_13_clk (registers at 378.6 ps, mean of leaves 388.0 ps, 18.4 um away)
  fifo clock: u_fifo.g_macro\[0\].u_ram.u_macro at 397.2 ps
  fifo clock: u_fifo.g_macro\[1\].u_ram.u_macro at 392.1 ps

The flat check now judges the engine's skew over every core-clock sink and reports the gated sinks as a group of their own. Its selftest also gives it a skew limit of 20 ps and requires it to fail on that. Flat timing also runs at TT (third review, case T2), with hold and the tree limits judged there.

Result
------

A trial build of the top from the clock tree on (the slice is that of R23 and R24):

=================================  ====================  ====================
Figure                             R24                   R25
=================================  ====================  ====================
FIFO macro clock pins, SS          292.7 to 293.1 ps     379.4 to 380.1 ps
engine skew, every sink, SS        146.6 ps              58.8 ps
engine skew, every sink, TT, FF    not judged            51.8 ps, 54.7 ps
flat setup at SS                   +18.4 ps              +18.4 ps
flat hold at TT, FF                not run, +8.8 ps      +16.8 ps, +8.8 ps
top setup, hold (own timing)       +28.6, +28.6 ps       +30.8, +29.7 ps
=================================  ====================  ====================

The top's stream port registers moved again (336.4 to 371.1 ps at SS, 203.3 to 228.8 ps at FF), and the latency check failed the window of R23. The published latencies and allowances were set again from this layout as before: 360 ps with 85 ps before and 83 ps after at SS, and 220 ps with 45 ps before and 39 ps after at FF. The neighbours' latency at FF becomes 391 ps (640 ps times 220/360), and the window accepts neighbours from 361 to 419 ps at FF (third review, case T3). The check then passed at both corners, with at least 6.9 ps at the window's edges (input hold at SS). The whole run R26 is made on this layout.
