R33 Whole run of release 1.3 with the changed top's recorded figures
=====================================================================

``make signoff`` was run from a clean checkout of commit 9bda7c3, with the locked limits beside it, in an empty environment. That commit takes the changed top's record row out of ``signoff/pending``, since ``runs/signoff.csv`` holds the figures recorded in R32 and the sign-off command fails a pending row under which nothing fails. Since R31, the build changed only in commit d1384aa, which makes the finished ECO layout bring its design description. The run rebuilt both levels of release 1.2 to GDS from the frozen sources, ran the sign-off command and the own checks on them, made ECO 1 on the released top and ran the sign-off command and the own checks on the changed engine. It took 178 minutes, beside the changed top's release run (R34)::

  SIGNOFF PASS mbe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lovat_mbe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS lovat_mbe-eco1: 31 passed; not applicable: antenna, rebuilt, faults

The changed top's record check compared its 20 figures with the rows of R32 and passed::

  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  figures: ... power_mw=320.32 period_ns=0.709 setup_slack_ns=0.035848 hold_slack_ns=0.006443 ...

Every own check passed on the released and on the changed top, with the figures of R30 and R31. On the changed engine:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - flat timing, func, SS
     - setup +18.4 ps, hold +16.4 ps, insertion 389.0 to 448.8 ps, skew 59.8 ps
   * - flat timing, func, TT and FF
     - hold +9.1 ps and +4.1 ps
   * - flat timing, shift, SS
     - setup +691.0 ps
   * - clock report, top, worst slew
     - 59.3 ps at ``clkbuf_7_0_0_clk/A`` (SS), limit 60 ps
   * - latency windows at SS and FF
     - pass
   * - idle power, higher window
     - 1.17% (``idle_layer``; 1.14% after reset), limit 15% (estimate)
   * - blur off at one pixel a cycle
     - 39.54%, limit 45% (estimate)
   * - clock nets and gate enables in X
     - none of 9,380 in either idle window
   * - drop at 1.25 times full load
     - VDD 1.87%, VSS 2.09%, limit 3% (estimates)
   * - flops behind clock gates, SLVT share
     - 99.80%, 2.82%
   * - four-state reset check, RTL and netlist
     - every output known from cycle 8
   * - scan shift
     - 36 chains of 830 to 2,481 flops

The sign-off command's mutation check left the three survivors known since R07 (the rasterizer's hold term with ``sched_valid_q`` stuck at 1, which is equivalent, and two terms of ``engine_on`` in ``lovat_mbe.sv`` line 217, which cost power alone and which the project's bench and ``make check-gate-mutants`` catch). Its DRC ran on 185 of the die's 924 windows. The command's RTL check proved 8,551 of the changed top's 9,967 register next states and all 86 outputs, and left 1,416 of 31,047 compare points, the reciprocal's product among them, to 64 random runs of 20,000 cycles, which found no difference. Its equivalence check passed its 6 items, compared with scan_en at 0.

Not run in this checkout: the release runs, which R34 records.
