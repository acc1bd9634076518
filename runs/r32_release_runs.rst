R32 Release runs of release 1.3 and the changed top's recorded figures
======================================================================

After the whole run R31, in the same checkout and on the same build, the sign-off command was run with its release bars on the slice, and on the changed top, each into a folder of its own (``build/signoff/release/``).

::

  SIGNOFF PASS mbe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice's release run took 32 minutes at four jobs, beside the whole run. The changed top's release run was started beside the changed top's whole run and stopped after 80 minutes, because it could not finish within the session and its record check would have failed as the whole run's did. By then 19 of its checks had passed with the release bars (lock, placement, size, structure, grid, design, frozen, parasitics, electrical, slack, corners, LVS, equivalence, crossings, exceptions, clocks, constraints, SDC, macros). The bench, mutation, coverage, gate-level simulation, power, IR, DRC, RTL, routing, levels, goals and record checks were not reached.

The changed top's configuration is new, so ``runs/signoff.csv`` had no figures for it, and the whole run's record check failed on that alone. The figures were recorded by a run of the checks that give them (bench, size, placement, routing, slack, exceptions, constraints and power) with ``--record``, and the rows for ``lovat_mbe-eco1`` were committed:

::

  PASS  bench        16 of 16 items passed, 1530 s
  PASS  power        4 of 4 items passed, 1600 s
  PASS  routing      6 of 6 items passed, 1650 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared

The recorded figures equal those of the whole run (setup +35.8 ps, hold +6.4 ps, 320.3 mW, 52,219 synthesized cells, 15.746 updates a cycle). The record run took 28 minutes.

What remains for release 1.3: a whole run of the changed top that passes with these figures, and its release run. ``signoff/pending`` lists the record check until then.
