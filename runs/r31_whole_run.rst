R31 Whole run of release 1.3
============================

``make signoff`` was run from a clean checkout of commit 5716337, with the locked limits beside it, in an empty environment. It rebuilt both levels of release 1.2 to GDS from the frozen sources, ran the sign-off command on each and the project's own checks on the released layouts, made ECO 1 on the released top, and ran the own checks on the changed engine. The build took 85 minutes. The two levels' whole runs gave::

  SIGNOFF PASS mbe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lovat_mbe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and every own check passed on both tops (12 flat timing runs, 18 clock reports, the latency windows of both releases, SLVT and gating shares, power with the X rule, the drop maps, the four-state reset check, the scan shift through 36 chains and the floorplan and scan targets). The released databases came out as in R26 (the same figures in every check), and the changed engine as in R30.

The changed top's sign-off run did not start: ``make signoff`` made the changed top's layout but not its design description, which only the CI target asked for, and the command stopped every check at once on ``design: there is no file build/eco/design.json``. Commit d1384aa makes the finished ECO layout bring its design description. The checkout was moved to that commit, which changes nothing else that the run reads, the description was made, and the ECO configuration was run in full on the same build (107 minutes, beside the release run of the slice)::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for lovat_mbe-eco1: run once with --record, and commit it
  SIGNOFF FAIL lovat_mbe-eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Every check of the design passed: lock, design, bench (16 items), mutants, coverage, gate-level simulation, size, equivalence, the RTL check, structure, crossings, frozen (pins, pin order, outline and placement, with the named exceptions), placement, macros, grid, routing, power, IR drop, DRC, LVS, corners, parasitics, slack (42 items), clocks, electrical, SDC, constraints, exceptions, levels and the goals (8 items, the frozen bounds among them). The record check failed only because the configuration is new and ``runs/signoff.csv`` had no figures for it. The figures were recorded afterwards (R32), so the changed top is not signed off until a whole run passes with them.

What was not run: a second ``make signoff`` from a clean checkout of commit d1384aa. The base levels' part of it would repeat R31 exactly, since no file that it reads changed.
