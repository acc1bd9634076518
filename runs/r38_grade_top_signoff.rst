R38 The grade's top signed off, the slice's release run, CI within the hour
===========================================================================

R37 left the grade's top without a whole sign-off run on its final layout. R38 makes that run, records the top's figures, measures CI with the grade's checks in it, and makes the slice's release run.

The top's whole run
-------------------

The sign-off command was run on the top with its record option (``signoff run signoff/lovat_mbe_g1550.toml -j 6 --record``) in R37's clean checkout, moved to commit 509321f, on the layouts that R37 built there from commit 8e4ed00. The commits between 8e4ed00 and 509321f change only the latency windows of the own checks, documents and pictures, and no file that the layouts or the sign-off configurations read. The slice's PASS of R37 stood in ``build/signoff/mbe_slice-g1550`` of the same checkout, for the top's check of its levels. The run was alone on the machine, in an empty environment, but for the last 20 minutes of its DRC, beside which the CI run below began. It took 171 minutes, most of it in the bench (84 minutes), the gate-level simulation and the mutants, whose compilations of the engine's bench take about half an hour and up to 13 GB each, and passed::

  PASS  slack        42 of 42 items passed, 550 s
  PASS  bench        16 of 16 items passed, 5044 s
  PASS  power        4 of 4 items passed, 7810 s
  PASS  ir           2 of 2 items passed, 8233 s
  PASS  gatesim      24 of 24 items passed, 8685 s
  PASS  mutants      2 of 2 items passed, 9682 s
  PASS  drc          3 of 3 items passed, 10247 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lovat_mbe-g1550: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff_lovat_mbe_g1550.txt`` holds its console lines, and ``runs/signoff.csv`` now holds the top's 18 figures, which later runs compare with. The goals hold the core clock at 0.645 ns, the register clock at 1.29 ns, the die area of release 1.3 and 15.746 updates a cycle.

Figures of the run:

- Setup at SS +11.3 ps (``s_axis_tdata[31]`` into ``u_axis_in.entry[0][31]``), at TT +100.0 ps and at FF +137.0 ps (``s_axis_tvalid`` into the queue's count), in the functional mode; the shift mode's setup is its 10 ns clock's.
- Hold at SS +22.9 ps, TT +18.3 ps and FF +11.7 ps in the functional mode, and +22.1, +17.5 and +10.7 ps in the shift mode, each on ``s_axis_tdata[10]`` into ``u_axis_in.entry[1][10]``. The outputs hold by at least +54.2 ps (``s_axil_bresp[0]`` at FF, shift mode).
- Power at the workload, at TT: 353.7 mW for the engine, of which 328.7 mW are the macros (each slice counted with the 77.71 mW of its own run) and 25.0 mW the top's own cells (R36 read 354.7 mW on a7's layout). These rest on the fake SRAM views and are estimates.
- Static drop at the workload's power: VDD 1.58% (11.0 mV, in ``u_slice0`` at 47.2, 77.5 um) and VSS 1.61% (11.3 mV, in ``u_slice1`` at 226.6, 77.1 um), against the locked 2.0%, over the 84 bump shapes of each rail on M9. The margin, 0.39 points, is 19.5% of the limit; release 1.3 read 1.88%. Estimates, as the power.
- DRC: no marker outside the 18 rules that stock blocks break too, on the 185 of the die's 924 windows that the command draws; no wire, via, pin or cell differs between the GDS and the database.
- Mutants: 28 of 30 caught over all, 19 of 20 in the control logic (bars 85% and 70%). The three survivors are those that R07 explains, at the same source lines, which the grade does not change: the rasterizer's hold term with its scheduling valid bit stuck at 1 (equivalent, since the stage never holds a sample without its valid bit), and two terms of the engine's clock gate enable (the clearing term stuck at 1, and the reset and GATE_OFF term inverted), which only keep a clock running and which the project's gate-enable mutant check and idle power check see.
- Coverage 100% of 1,094 lines and 531 branches; gate-level simulation 24 of 24 runs at the grade's clock; equivalence with 1,372 of 31,003 compare points resting on 20,000 random cycles, as the command notes.
- 55,331 synthesized cells at the top, 145,425 over all levels; 9,712.7 um2 of cells at the top; 488,180 um of wire.

CI
--

CI at the last stop took 5,139 s (86 minutes), against the hour that the grade's job allows. The time is set by the sign-off command's bench compilations: the changed top's bench and the grade's, which is the engine's bench with the tile-done tests, compile into one function of 301 MB of C++ that takes about half an hour and up to 13 GB to compile, where release 1.2's bench gives 37 MB. CI compiled the changed top's bench before its layout flows, and the grade's two benches after all of release 1.3's work.

Commit 667b7c1 ran the sign-off command's function checks beside the layout flows (``ci-function`` and ``ci-layout`` under ``make ci``), and release 1.3's CI beside the grade's (``make -f g1550.mk ci-all``, the new test command). It did so in ``checks.mk``, one of release 1.3's build inputs, which ``g1550-release13-inputs`` then reported as changed. The next commit leaves ``checks.mk`` as release 1.3 signed it off and makes the split in ``g1550.mk``: ``ci-all`` runs ``make ci``'s first steps (``ci-prep``, five seconds) and makes the copies of the sources that the ECO and the grade build from, in series, and then ``ci-function`` beside ``ci-layout``, with ``ci-g1550`` beside them, the same parallelism as 667b7c1's for the half hour that matters. The copies come before the split because they read the test cases, which ``check-cases`` writes again; in 667b7c1 the grade's copy could read them while they were written. ``ci-steps`` (``scripts/ci_steps.py``) fails if the split leaves out, adds or reorders a step of ``make ci``; its selftest removes the flat timing check from a copy and sees it fail::

  ci steps: ci-prep,ci-function,ci-layout run the 35 steps of ci in its 7 groups, in order
  FAIL ci steps: group 5 differs: ci runs check-latency ... flat-timing flat-timing-selftest, ci-prep,ci-function,ci-layout run check-latency ... flat-timing-selftest
  ci-steps-selftest: the check fails on a split that leaves out a step

Two compilations of 13 GB fit beside the flows in the machine's 47 GB; a third does not, and one after the others would take CI past the hour. The grade's CI therefore runs the sign-off command's lock and design checks at both levels and its bench check at the top. The slice's bench check runs the same bench through the top, from the same files but for its own probe; it runs in the grade's whole run (R37 and the release run below), and not in CI.

``.ci/run`` was run on a clean clone of commit 667b7c1, with the locked files beside it, in an empty environment, from 10:14 to 10:54 by the machine's clock; its first 11 minutes ran beside the end of the top's DRC above. It passed in 2,393 s (40 minutes). The layout half (both levels of release 1.3 to GDS, the early, target, slack, flat timing, latency, router and equivalence checks, and ECO 1 with its checks) ended after 24 minutes; the function half after 40, where the changed top's and the grade top's bench checks passed in 2,360 and 2,381 s::

  lovat_mbe_eco_routed_setup: WNS 30.8 ps, TNS 0.0 ps
  lovat_mbe_eco_routed_hold: WNS 16.4 ps, TNS 0.0 ps
  PASS  bench        16 of 16 items passed, 2360 s
  SIGNOFF PARTIAL lovat_mbe-eco1 (not signed off): 3 passed; ...
  PASS  bench        16 of 16 items passed, 2381 s
  SIGNOFF PARTIAL lovat_mbe-g1550 (not signed off): 3 passed; ...
  rc=0 seconds=2393

The machine's available memory fell to 15 GB while the top's DRC still ran, and to 22 GB after it, with the two compilations at 11.7 GB each.

At commit 94ff5d9, whose split is the one described above, the steps in series and the layout half were run on a clean clone, in an empty environment, beside the slice's release run below (``make -f g1550.mk ci-steps ci-steps-selftest``, then ``ci-prep``, the source copies and ``ci-layout``). They passed in 1,013 s (17 minutes), with the same figures as at 667b7c1 (slice routed setup +18.4 ps, top +30.8 ps, the changed top +30.8 ps and +16.4 ps hold, flat timing and latency windows passing, and the three routed netlists proved equal to their RTL). The function half's recipes, ``ci-function`` and ``ci-g1550``, are those that ran in the 40 minutes above. The whole test command at 94ff5d9 did not run in one piece before the session closed, since its two compilations of 13 GB would not have fitted beside the slice's release run.

The slice's release run
-----------------------

The slice's release run (``signoff run signoff/mbe_slice_g1550.toml -j 6 --release --out build/signoff/release/mbe_slice-g1550``) was made in the same checkout and on the same layouts after CI had ended, alone on the machine but for the steps of CI at 94ff5d9 named above in its last hour. It took 124 minutes, compared its figures with those that R36 recorded, and passed with the release bars::

  PASS  slack        36 of 36 items passed, 188 s
  PASS  drc          3 of 3 items passed, 5198 s
  PASS  ir           2 of 2 items passed, 5244 s
  PASS  gatesim      24 of 24 items passed, 7004 s
  PASS  mutants      2 of 2 items passed, 7410 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS mbe_slice-g1550: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff_mbe_slice_g1550_release.txt`` holds its console lines. Its figures equal R37's: setup +16.8 ps at SS (``cfg_gate_off`` into the slice's clock gate enable), hold +8.9 ps at FF, 77.7 mW at the workload and a drop of 0.26% on each rail against 0.4%. Its mutants were all caught (30 of 30, and 20 of 20 in the control logic), and its DRC ran on 36 of the slice's 160 windows with no marker outside the 12 rules that stock blocks break too.

The top's release run was not made: at 171 minutes for its whole run, it could not end within the session after the slice's.

Release 1.3 against the grade
-----------------------------

R37's table, with the top's sign-off figures of this run. Release 1.3's figures are those of R33. Slack is from the sign-off command at each level, in ps; power and drop are estimates.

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
     - +11.3, +100.0, +137.0
   * - top hold at SS, TT, FF
     - +20.0, +11.7, +6.4
     - +22.1, +17.5, +10.7
   * - flat setup at SS; flat hold at SS, TT, FF
     - +18.4; +16.4, +9.1, +4.1
     - +11.8; +26.3, +16.3, +7.5
   * - SLVT share of the engine
     - 2.82%
     - 13.45%
   * - synthesized cells, slice / top
     - 22,684 / 52,219
     - 22,680 / 55,331
   * - placed cells, slice / top
     - 28,210 / 62,753
     - 26,958 / 66,080
   * - cell area, slice / top
     - 4,667.6 / 9,535.1 um2
     - 4,566.6 / 9,712.7 um2
   * - slice utilization, floorplan / placed
     - 63.0% / 67.3%
     - 63.0% / 66.6%
   * - power at the workload, sign-off, slice / engine
     - 70.4 / 320.3 mW
     - 77.7 / 353.7 mW
   * - full load, standard cells (own check)
     - 134.7 mW
     - 150.9 mW
   * - idle / blur off, share of full load
     - 1.17% / 39.54%
     - 1.36% / 40.24%
   * - drop at the workload's power, top / slice
     - 1.88% / 0.28%
     - 1.61% / 0.26%
   * - drop at 1.25 times full load, VDD / VSS
     - 1.87% / 2.09%
     - 1.51% / 1.62%
   * - insertion at every core-clock sink, SS
     - 389.0 to 448.8 ps
     - 364.7 to 419.2 ps
   * - engine skew (flat) / slice skew (own clock report), SS
     - 59.8 / 26.9 ps
     - 54.5 / 27.2 ps
   * - worst clock path slew at SS, top / slice
     - 59.3 / 54.1 ps
     - 52.3 / 50.6 ps
   * - published stream port latency, SS / FF
     - 367 / 222 ps
     - 343 / 224 ps

The grade's own-check figures (flat timing, clock reports, shares, power windows, drop map) are R37's, on the same layouts.
