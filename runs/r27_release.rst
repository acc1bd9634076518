R27 Release 1.2
===============

After the whole run R26, the sign-off command was run with its release bars (``--release``) on both levels, in the same clean checkout of commit 8b312fe and on the same build, the top first and then the slice, each into a folder of its own (``build/signoff/release/``). The top's run read the slice's report of R26 for its levels check.

::

  SIGNOFF PASS lovat_mbe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS mbe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============  ==================  ===================
Level          Whole run (R26)     Release run
=============  ==================  ===================
``mbe_slice``  SIGNOFF PASS        SIGNOFF PASS
``lovat_mbe``  SIGNOFF PASS        SIGNOFF PASS
=============  ==================  ===================

The release runs gave the same figures as R26 where both print them. Release 1.2 is therefore both levels signed off, with ``signoff/pending`` empty and every own check passing (R26). CI (``.ci/run`` with an empty HOME, on a clean clone) passed in 20 minutes on commit 8b312fe.

The release runs took 50 minutes (top) and 19 minutes (slice) at six jobs, the top's beside the CI trial. A release run of the top at commit 9ca579f, the build of R24, was stopped once the review of R25 had found the FIFO macros' skew, and a release run of that build's slice with it.
