R34 Release runs of release 1.3
===============================

The sign-off command was run with its release bars on the changed top (``signoff run signoff/lovat_mbe_eco.toml --release -j 4``) in the checkout of R31, moved to commit 9bda7c3, on the build that R31 made from commit 5716337, with the design description of commit d1384aa, whose figures R32 recorded. No file that the build reads differs between d1384aa and 9bda7c3, and R33 rebuilt the same figures from a clean checkout of 9bda7c3. It ran beside R33 and took 173 minutes::

  PASS  frozen       5 of 5 items passed, 214 s
  PASS  slack        42 of 42 items passed, 6279 s
  PASS  mutants      2 of 2 items passed, 10242 s
  PASS  drc          3 of 3 items passed, 10391 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lovat_mbe-eco1: 31 passed; not applicable: antenna, rebuilt, faults

The same three mutants survived as in R33, and the DRC ran on the same 185 windows.

The slice's release run was then made on the build of R33, after that run had ended (``signoff run signoff/mbe_slice.toml --release -j 6``, 19 minutes, into a folder of its own)::

  SIGNOFF PASS mbe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its DRC ran on 36 of the slice's 160 windows, and it noted that the slice has 22,649 cells against the ceiling of 140,000 that the locked limits set, twice the planned 70,000 (the plan gives the size found at the first synthesis, run R01). Both levels of release 1.3 therefore pass the release bars.

While the changed top's release run overlapped R33, the free memory of the machine fell to 4.1 GB, at the changed top's two sign-off runs, each of which held 7.5 GB, with two bench compilations beside them. Two top-level sign-off runs should not be started together on a machine of 47 GB.
