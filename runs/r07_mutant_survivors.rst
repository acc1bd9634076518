R07 Surviving mutants
=====================

The first mutation runs (R05) left six survivors at the top and three in the slice. New stimulus caught four of them, and the runs at both levels were repeated with the sign-off command's mutation check, which redraws the mutants after a change.

============================================================  ===================================================
Survivor                                                      Outcome
============================================================  ===================================================
slice busy flag, the OR of the slice's activity stuck at 0    caught by ``saturate`` (the backlog case)
close transform's Y clip, sign bit stuck at 1                 caught by ``regs`` and ``errors`` (W floor case)
divider remainder bit 0 stuck at 1 at step 8                  caught by ``random`` (the divide case)
readout pacing counter's condition stuck at 1                 caught by ``backpressure`` (start-latency check)
rasterizer hold term, scheduling valid stuck at 1             survives, equivalent
close W stepped with blur off                                 survives, equivalent
engine gate enable, clearing term stuck at 1                  survives, power only
engine gate enable, reset and GATE_OFF term inverted          survives, power only
lane 1 gate enable, busy term stuck at 1                      survives, power only
============================================================  ===================================================

The rasterizer's scheduling stage never holds a pending sample or end-of-tile marker without its valid bit, so forcing the valid bit into the hold term changes nothing. A bounded model check of the rasterizer to a depth of 6 cycles found no reachable state that tells the two apart; it was run on a scratch copy and is not kept, and it is not a complete proof. The close transform's W only matters with blur on, and a pixel with blur on always follows a run header that reloads the close W, so stepping it while blur is off is never seen.

The three gate enables only keep a clock running that the design would otherwise stop. No port shows it, and the bench may not look inside the design. The idle power script (a project script that compares standard-cell power in the bench's idle window with the full-load run) is the check that can see them.

After the new tests, the top's mutation check passes with 3 survivors of 50 and the slice's with 1, against bars of 26 of 30 and 14 of 20. The twelve runs take 3.6 s of simulation at the top and 4.1 s in the slice check.

Redrawn after the reset fix
---------------------------

The reset fix of R14 changed the top's RTL, so the whole run of the fix (R18) drew the top's mutants again. Two of the new draw survived where the earlier survivors had been explained, and each now has a test that kills it, checked on a hand-made copy of the mutant:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Outcome
   * - FIFO read-out, ``out_ready`` stuck at 0 in the advance term, so that the FIFO reads out one beat every two cycles
     - caught by ``workload``, which now requires the last output beat within 4,096 cycles of the last source beat (8,292 with the mutant, 2,232 without)
   * - read data register loaded in every cycle, not only when a read is sampled
     - caught by ``regs``, which now holds a read response back while the register is rewritten

The FIFO mutant showed a weakness of the throughput figure itself: with it, ``updates_per_cycle`` still read 15.572, because the figure counts the run's updates over the cycles in which source beats are taken, and the 3,072-beat FIFO takes in most of the workload however slowly it is read. The other survivors of the new draw (the rasterizer's hold term and the two engine gate terms) are those explained above.
