R20 The grid's vias on the register files and the engine's DRC
===============================================================

The engine's only open item after R18 and R19 was the sign-off command's DRC of the engine: 26 markers of M4.W.3 on the drawn windows, listed in ``signoff/pending`` as a fault of the command. The item was taken up again with signoff 1.6d, and its markers were read shape by shape in the GDS.

Cause
-----

The markers were not where the slices' signal wires end on the register files' pins, as R12 and R18 had said. Each pair of them (for example at x = 271.114 and 271.518 um, y = 242.088 to 242.184 um, in ``u_slice3``) is the two ends of one M4 rectangle 0.404 um long and 0.096 um high: the M4 enclosure of a V4 array of the slice's macro grid, where an M5 strap of that grid crosses one of the register file's M4 supply straps. The grid's via generator gives the enclosure the strap's full height of 96 nm, four times the 24 nm minimum width, and M4.W.3 forbids a vertical M4 edge of an even multiple of the minimum width. Inside the slice the enclosure lies on the strap, which the command draws from the register file's LEF, so the edge is not seen. In the engine the register file is an empty cell of the slice's GDS, and the enclosure stands alone. The slice's own metal was therefore legal only together with the macro's.

Fix
---

``flow/scripts/slice_pdn_vias.tcl`` runs after the slice's grid is built. It replaces each of the 5,270 vias on the register files' straps with a copy that keeps every cut and has an M4 enclosure of 72 nm, the largest odd multiple of 24 nm within the strap, centred on it. The cuts keep 24 nm of M4 above and below them, above the 11 nm that V4.M4.EN.1 asks for.

With that change alone (commit ec64371) the slice's ``drc`` and ``lvs`` passed, and the engine's ``drc`` (``--only drc``, the same 185 of 924 windows, 25 minutes) no longer found M4.W.3, but found 14 markers of M4.S.2 at x = 29.627 to 29.651 um, y = 119.904 to 127.56 um. Each lies between the wire on a signal pin of the register file placed N at (29.603, 102.96) um and the enclosure of a via at that strap's end: the kit's LEF ends every signal pin 24 nm before a supply strap, and where an M5 strap of the grid covers the strap's end, the enclosure starts there too, 24 nm from the wire, against 40 nm. The same markers had been seen in R11. The script now also cuts such an enclosure back to 40 nm from the pin, keeping only the cuts that it still holds: 210 enclosures were cut back by 16 nm, and all their cuts stayed (commit 7852427).

Runs on that layout:

::

  mbe_slice  PASS  lvs   7 of 7 items passed, 36 s
             PASS  drc   3 of 3 items passed, 173 s
  lovat_mbe  PASS  drc   3 of 3 items passed, 1446 s
                   note: the deck ran on 185 of the die's 924 windows; --seed draws others
                   note: nothing fails under the pending row lovat_mbe:drc:rule/M4.W.3 in signoff 1.6d

The row was taken out of ``signoff/pending``, which is now empty. The project's own check of the register files' pin columns (``make check-macro-pins``, R12) had stood in for that row only, and was retired with it: the slice's own DRC, in which the command draws the register files' pins, holds every wire that meets them, since the engine routes nothing on M1 to M6 over a slice.

Timing of the rebuilt layouts
-----------------------------

The enclosures are blockages that the tree builder and the router see, so both levels were drawn again from the clock tree on, and their figures moved. Trial builds, each judged by the project's flat timing and by the command's ``slack`` check:

==============================================  =========================  ===================  ==================
Build                                           Slice setup / hold (ps)    Flat setup (ps)      Flat hold, FF (ps)
==============================================  =========================  ===================  ==================
enclosures fixed, no other change               +0.7 / +9.6                +1.9                 +8.1
slice repairs setup to 10 ps                    +21.3 / +9.7               -6.4                 -0.7 (shift mode)
and the top repairs setup to 20 ps              same slice                 +15.8                -0.7 (shift mode)
and the top's outputs hold against core_clk     same slice                 +16.8                +6.8
==============================================  =========================  ===================  ==================

The slice's figures are the command's ``slack`` check (``--only slack,clocks,electrical``); the command gave the last build's top +29.6 ps of setup and +7.5 ps of hold.

- With the enclosures fixed alone, the flat setup slack of +1.9 ps lay on the slices' register paths (``u_rast.sample_x_q[7][12]``), which the slice's repair leaves near zero. The slice now repairs setup to 10 ps (``SETUP_SLACK_MARGIN``).
- The next build read -6.4 ps flat on the paths from the input port ``m_axis_tready`` to the top's clock gates, whose worst slack in the top's own run was +13.0 ps. Flat timing counts the slices' registers into the mean arrival from which the port budgets start (418.9 ps there), which comes later than the top's own, so the top now repairs setup to 20 ps.
- The same builds read -0.7 ps of hold at FF in the shift mode on the output ``s_axil_rresp[1]``: its register is clocked at 194 ps, early against scan_clk's mean arrival over every register, and the layout flow had repaired that output's hold only against the register clock. In the layout flow's constraints (only where ``SCAN_EN_FREE`` is set) the register interface's outputs now also hold against the core clock's mean arrival; the sign-off modes are unchanged.

A trial with the top's hold repaired to 20 ps gave +0.1 ps on that output and was not kept, since the flow's hold repair never saw the path.

Figures set again from the last build
-------------------------------------

- Stream port latency. The rebuilt top takes its stream port registers later (332.8 to 393.8 ps at SS, 198.8 to 247.0 ps at FF), and the input setup path into ``u_axis_in.count[1]`` has 47.3 ps at zero offset, so ``make check-latency`` failed the window of R13. As the integration notes describe, the published latency is the mean over the registers and each allowance the port paths' slack at zero offset rounded down: 372 ps with 47 ps before and 111 ps after at SS, and 229 ps with 45 ps before and 51 ps after at FF (commit 2451e7c). The neighbours' latency at FF becomes 394 ps (640 ps times 229/372). The check then passed at both corners, with at least +7.7 ps at the window's edges.
- Recorded figures. The engine's cell area rose 3.7%, past the 2% of the command's ``record`` check, so the figures of both levels were renewed from runs of the same layouts with ``--only`` and ``--record`` (commit 82ebbf7). A first whole run, at commit 8317c69, was stopped after the slice had passed (SIGNOFF PASS, record included) for that reason, and a second, at commit 82ebbf7, was stopped in its first minutes once the latency check had failed on the trial build.

The slice's insertion share
---------------------------

``make clock-report-slice`` holds the slice's tree at SS to 300 ps of insertion, the share of the engine's 640 ps that the project gave the slice (R15). The slice of R18 took 270.4 to 291.8 ps. Every layout since the enclosures changed takes longer: 280.6 to 307.5 ps with no other change, 274.4 to 310.4 ps in the last build, whose tree spends 36 ps of skew on timing. One attempt bounded the tree builder's skew (``-max_skew 25``): the skew fell to 23.6 ps, but the whole tree came later, 284.0 to 307.6 ps, and the stream port allowances shrank below the published window (77 ps after at SS, 31 ps at FF), so it was not kept. The path to a lane register passes four gates and six buffers, about 297 ps at SS, so the tree as built sits at the share's edge. The engine's own limit, 640 ps flat, holds with about 200 ps to spare. The miss stays open and is listed in the README.

The last build is the one that commit 2451e7c rebuilds from a clean checkout (its DEFs equal the trial's), and its whole run is R21.
