R36 Whole run of the 1.55 GHz grade
===================================

``make -f g1550.mk signoff-g1550 G1550_SIGNOFF_OPTIONS=--record`` was run from a clean checkout of commit ef759fc, with the locked files beside it, in an empty environment. The grade had no rows in ``runs/signoff.csv`` yet, so this first run wrote its figures there (the sign-off command then reports ``record`` as not applicable), and later runs compare with them. The run rebuilt both levels of the grade to GDS with eight threads, and its databases equal those of R35's a7 (``6_final.def``, ``6_final.spef`` and ``6_final.v`` of both levels compared byte for byte).

The slice's run passed::

  SIGNOFF PASS mbe_slice-g1550: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's run in the target stopped at once with ``SIGNOFF ERROR: build/signoff/lovat_mbe-g1550 holds files that signoff did not write``, because an earlier whole run, stopped by hand in the same place, had left its files there. That folder was removed and the top's run was made alone in the same checkout, with the same options, while the target went on with the own checks::

  SIGNOFF FAIL lovat_mbe-g1550 (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
  FAIL  electrical   12 of 13 items passed, 279 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_tvalid

Every other check of the top passed, with the grade's goals (period 0.645 ns, ``axil_clk`` 1.29 ns, 15.746 updates a cycle, the die area) and the slice's run as its level. The figures of both runs are in the table below; the excerpts of the grade's sign-off reports in ``runs/`` are those of R37, whose layouts replace these.

The port buffer of ``s_axis_tvalid`` was taken out by timing repair, which removes buffers on critical paths: after the clock tree of the first attempts the path from ``s_axis_tvalid`` into the input queue's clock gates missed by some 34 ps, and the repair gained it partly by that buffer. On the finished layout the path holds +38.1 ps at SS, so a buffer fits. The grade's placement hook now marks every port buffer as not to be touched before timing repair (``flow/g1550/top_pre_repair.tcl``); R37 records the layout that follows. The top's figures of this run stand in the run's own checkout and were not committed, since its layout is superseded.

The target's own checks all passed on the layouts of this run: flat timing of both modes at SS, TT and FF, the latency windows at SS and FF with the published 357 and 217 ps, the clock reports of both levels in both modes, SLVT and gating shares, idle and blur-off power with the X rule, the drop map, the four-state reset check, the scan shift through all 36 chains and the floorplan and scan targets. The drop-in check first stopped at the top, because release 1.3's top cannot be laid out before the slice's views exist in a clean checkout, and then at the changed top's DEF, which its hand-off target does not make. Both were mended (commits 927c803 and ab46d01) and the check was run again in the same checkout::

  pass pins mbe_slice def: outline ( 0 0 ) ( 94338 157140 ) and 208 signal pins equal to build/mbe_slice/final/mbe_slice.def in name, direction, layer, shape, place and order
  pass pins mbe_slice lef: outline 94.338 BY 157.14 and 208 signal pins equal to build/mbe_slice/views/mbe_slice.lef in name, direction, layer, shape, place and order
  pass pins lovat_mbe def: outline ( 0 0 ) ( 273726 326160 ) and 264 signal pins equal to build/eco/final/lovat_mbe.def in name, direction, layer, shape, place and order
  pass pins lovat_mbe lef: outline 273.726 BY 326.16 and 264 signal pins equal to build/eco/handoff/lovat_mbe.lef in name, direction, layer, shape, place and order

The grade's hand-off views were written and passed their check in the same step. A release run of the top on the working build, whose databases equal this run's, was stopped once this run showed the port buffer fault.

Release 1.3 against the grade
-----------------------------

Release 1.3's figures are those of R33 (the slice's and the changed top's sign-off runs and own checks), the grade's those of this run and of R35's a7, whose layouts are the same. Slack is from the sign-off command at each level, in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Grade
   * - core clock
     - 709 ps
     - 645 ps
   * - slice setup at SS, TT, FF
     - +27.8, +142.8, +188.2
     - +16.8, +93.2, +131.3
   * - slice hold at SS, TT, FF
     - +22.2, +11.6, +5.4
     - +26.3, +16.0, +8.9
   * - top setup at SS, TT, FF
     - +35.8, +143.5, +190.6
     - +33.2, +108.5, +146.3
   * - top hold at SS, TT, FF
     - +20.0, +11.7, +6.4
     - +38.8, +26.9, +16.2
   * - flat setup at SS; flat hold at SS, TT, FF
     - +18.4; +16.4, +9.1, +4.1
     - +14.7; +26.3, +16.3, +9.2
   * - RVT, LVT, SLVT cells, slice
     - 18,704, 8,269, 1,237
     - 17,342, 5,710, 3,906
   * - RVT, LVT, SLVT cells, top
     - 31,512, 31,241, 0
     - 33,430, 24,331, 8,451
   * - SLVT share of the engine
     - 2.82%
     - 13.83%
   * - synthesized cells, slice / top
     - 22,684 / 52,219
     - 22,680 / 55,331
   * - placed cells, slice / top
     - 28,210 / 62,753
     - 26,958 / 66,212
   * - cell area, slice / top
     - 4,667.6 / 9,535.1 um2
     - 4,566.6 / 9,752.9 um2
   * - slice utilization, floorplan / placed
     - 63.0% / 67.3%
     - 63.0% / 66.6%
   * - power at the workload, sign-off, slice / engine
     - 70.4 / 320.3 mW
     - 77.7 / 354.7 mW
   * - full load, standard cells (own check)
     - 134.7 mW
     - 152.0 mW
   * - idle / blur off, share of full load
     - 1.17% / 39.54%
     - 1.35% / 40.62%
   * - drop at the workload's power, top / slice
     - 1.88% / 0.28%
     - 1.61% / 0.26%
   * - drop at 1.25 times full load, VDD / VSS
     - 1.87% / 2.09%
     - 1.51% / 1.62%
   * - insertion at every core-clock sink, SS
     - 389.0 to 448.8 ps
     - 363.3 to 421.2 ps
   * - engine skew (flat) / slice skew (sign-off), SS
     - 59.8 / 26.9 ps
     - 57.9 / 25.9 ps
   * - worst clock path slew at SS, top / slice
     - 59.3 / 54.1 ps
     - 50.0 / 50.6 ps

The grade's drops leave more than 10% of every limit: 1.61% against 2.0% at the top, 0.26% against 0.4% in the slice and 1.62% against 3% at 1.25 times full load. The top's worst drop lies where the analysis feeds the south slices' supply pins, at the middle of each slice (x = 47.2 and 226.6 um, y = 77.1 um), and the slice's at two clock leaf buffers of its lane columns (``clkbuf_leaf_13__02786_`` and ``clkbuf_leaf_27__02786_``).
