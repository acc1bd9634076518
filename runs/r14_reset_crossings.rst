R14 Resets across the clock crossings
=====================================

The bench run ``resets`` now sweeps the resets over every transfer between ``axil_clk`` and ``clk``. For each transfer a run without a reset first measures its window in ``clk`` cycles. ``rst_n`` alone, ``axil_rst_n`` alone and both together are then asserted at their minimum length (8 ``clk`` and 4 ``axil_clk`` cycles), starting in each ``clk`` cycle of that window, and each trial is checked against the reset and port tables of the interface document, section Resets.

=====================================  ==============  ================
Transfer                               Window (clk)    Trials
=====================================  ==============  ================
ERR write-one-to-clear                 10              11 x 3
ENABLE to ``s_axis_tready``            9               10 x 3
STATUS, TILES and ERR reads            30              31 x 3
COMMIT.GO and its return               28              29 x 3
=====================================  ==============  ================

The run also offers an AXI4-Lite read and write at the release of each reset, at both phases of ``axil_clk``, and holds stream beats valid through a core reset so that they must be taken in the first cycle in which ``s_axis_tready`` rises. ``make sim-reset-start`` starts the engine's flops at random values and applies the minimum-length resets, both together for odd seeds and the core reset first for even ones (seeds 1 to 6). The sweep caught RTL mutants that lose the ERR clear under a core reset, keep GO at 0 under a register-file reset, leave TILES or IRQ_EN unreset, reset the active set under a core reset alone, or drop ENABLE 8 cycles late. The IRQ_EN mutant is caught only from a random start.

Failure and cause
-----------------

On the frozen RTL one trial failed, a STATUS read with ``rst_n`` asserted in the fourth cycle of the read transfer, after a tile had passed through the engine::

  reset crossing mismatch at 16472.197 ns (cycle 23233), STATUS, TILES and ERR reads, rst_n at +4:
  STATUS read 00000007 with its address taken at cycle 23086 and rst_n low from 16368.683 ns
  (cycle 23087), expected 0000000a or 0000000e
  reset crossing: 247 trials, 1 mismatches

STATUS read BUSY 1 and MAP_IDLE 0, which is neither the value before the reset nor the core reset's. The FIFO's write pointer is clocked by ``clk`` and its fetch pointer by the engine's gated clock. With the engine idle the gate is closed, and the reset opened it one cycle after the reset reached the pointers, so for one cycle the fetch pointer still held its old value while the write pointer was 0. The FIFO then read as holding words, and the status registers took BUSY and not MAP_IDLE from it.

Fix
---

The engine's clock gate now opens in the same cycle as the core reset reaches the registers (its enable is ORed with the reset), so that every register behind it takes the reset at the same edge as those on the free-running clock. The change is one gate in ``lovat_mbe.sv``. The slice and its layout are unchanged.

=====================================  ================  ================
Figure                                 Before            After
=====================================  ================  ================
``resets`` (243 trials and accesses)   1 mismatch        pass
``reset_crossings`` alone              1 mismatch        pass
``sim-reset-start``, seeds 1 to 6      pass              pass
other bench runs                       pass              pass
=====================================  ================  ================

Outcomes that the interface document had left open for a reset inside a transfer (a commit header near the reset, a read taken just as ``rst_n`` falls, a flag from a beat taken just before the reset) are now stated there, and the sweep accepts exactly those.

Not covered: the register-file reset followed by a core reset from a random start, since the core can then set flags before its own reset, which the document does not fix.
