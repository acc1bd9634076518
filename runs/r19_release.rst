R19 Release 1.0
===============

After the whole run R18, the sign-off command was run with its release bars (``--release``) on both levels, in the same clean checkout of commit 0a982e3 and on the same build, each into a folder of its own so that R18's reports stayed in place. The top's run read the slice's report of R18 for its levels check.

::

  SIGNOFF PASS mbe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  FAIL  drc          3 of 4 items passed, 4068 s
        fail rule/M4.W.3: 26 of 'M4 vertical width may not be an even integer multiple of its minimum width'
        at (271.52, 242.14) in lovat_mbe, (271.11, 242.14) in lovat_mbe, (271.52, 242.90) in lovat_mbe and 23 more
  SIGNOFF FAIL lovat_mbe (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

The release bars allow no open item, so the engine's one listed item, the DRC of the register files' pins inside the slices, fails its release run, with the same 26 markers as R18. Every other check of both levels passed under the release bars. The item is a fault of the command (R12), not a miss of the design, and ``make check-macro-pins`` stands in for it and passed in R18.

=============  ==================  ===================
Level          Whole run (R18)     Release run
=============  ==================  ===================
``mbe_slice``  SIGNOFF PASS        SIGNOFF PASS
``lovat_mbe``  SIGNOFF OPEN (drc)  SIGNOFF FAIL (drc)
=============  ==================  ===================

Release 1.0 is therefore the slice signed off and the engine not signed off, with the DRC item in ``signoff/pending``. ``make handoff`` built and checked the views of both levels from this build, and CI passed on the commit that added the published latency to the hand-off Liberty (409df3d, 17 minutes).

The release runs took 25 minutes (slice) and 68 minutes (top) at four jobs beside other runs. The top's release run still held the row for M4.S.2, under which nothing failed (a note only); that row was taken out after R18.
