R01 First synthesis at full size
================================

Both levels were synthesized from the complete RTL with ``LANES`` = 4, at the slow corner with RVT and LVT cells, a 0.709 ns clock, registers kept by name and register-level clock gates inferred.

=============  ======  =========  ===========  ===============  =========================
Level          Cells   Registers  Clock gates  Macros           Cell area um2
=============  ======  =========  ===========  ===============  =========================
``mbe_slice``  21,940  6,668      322          16               7,905 (4,403 in macros)
``lovat_mbe``  55,341  7,396                   2 and 4 slices   13,061
=============  ======  =========  ===========  ===============  =========================

The mapper alone is about 34,500 cells in a trial synthesis of its own, because it holds 28 multipliers (the run-header products, the reciprocal's Newton step, the coordinate products of both transforms and the weighted colours). The slice is small because its sums live in the register-file macros and each lane is one 128-bit read-modify-write datapath.

Sizing decision
---------------

``LANES`` sets the size of a slice most. Four lanes give the largest slice, and one or two lanes would only take the slice further from the planned 70,000 cells, so ``LANES`` stays at 4. The planned sizes are corrected rather than met: a slice is about 22,000 cells and the top about 55,000, so the engine comes to about 143,000 synthesized cells against the 310,000 of the first estimate. No logic was added to reach a size. The top stays under its limit of 60,000 cells.

Not checked here: timing after placement (R02, R04).
