R12 The register files' pins in the engine's DRC
================================================

The engine's whole run R11 failed ``drc`` with 14 markers of M4.S.2 and 52 of M4.W.3, all where the slices' M4 wires end on the register files' pins. The kit has no layout for ``fakeregfile_128x64``, so the slice's GDS holds it as an empty cell. At the slice's own level the sign-off command draws such a black box as its LEF pins and passes over the markers among them. At the engine's level the register files are not instances of the engine's layout but cells inside the slice's GDS, so they stay empty and the wires that end on them read as too narrow and too close.

Pin view in the slice's GDS
---------------------------

``scripts/macro_pin_gds.py`` streams the macro's LEF into a GDS cell at build time, with the pins on M4 drawn and pin datatypes and the obstructions on the kit's blockage datatype (4), which no deck reads as metal. The kit's layer map gives those datatypes. Obstructions drawn as metal would have shorted the supply straps, which the M4 obstruction covers. The slice's flow took the view in place of the empty cell (``ADDITIONAL_GDS``), and the command was run on the result at both levels (``--only drc,lvs``).

With the pins drawn the command sees them at both levels, but it also counts the LEF's own geometry. Every signal pin of the macro ends 24 nm from a supply strap of the same macro (pins at x = 0 to 0.024 um, straps from x = 0.048 um), against the 40 nm of M4.S.2. At the slice's level the macro is no longer a black box, so those markers count there too:

::

  PASS  lvs          7 of 7 items passed, 50 s
        note: traced to their pins, and not checked inside: fakeregfile_128x64
  FAIL  drc          3 of 4 items passed, 325 s
        fail rule/M4.S.2: 178 of 'Min. horizontal spacing between M4 : 40nm' at (65.52, 46.96) in mbe_slice, ...

The marker at (65.518 to 65.542, 46.944 to 46.968) lies between the pin of the macro placed N at x = 65.494 um, local y = 11.184 um, and the VDD strap at local y = 11.136 to 11.232 um. Both shapes are the LEF's. The pin view would therefore turn a passing slice into a failing one without a fault of the design, so the slice's GDS keeps the empty cell, as the flow streams it.

Outcome
-------

The command cannot tell the abstract's own markers from the design's at the engine's level: it draws a black box's pins, and passes over their markers, only for macros placed in the level's own layout. The two rules stay in ``signoff/pending`` as a fault of the command, and the project's own check stands in for them. ``make check-macro-pins`` merges the pin view into a copy of the slice's finished GDS, runs the flow's deck on windows along the pin column of every register file (1.5 um each side, at most 10 um long), and fails on every marker except the abstract's own and five rules that the flow's wiring and grid break throughout the die. Its first run on the layout of R11 checked all 16 register files in 64 windows in under 3 minutes:

=================  =========  =============================================
Rule               Markers    Taken as
=================  =========  =============================================
M4.S.2             1,664      the abstract's own, signal pin to strap
M4.S.3             2,960      the abstract's own, the same gap on the next track
V4.M5.AUX.2        7,820      grid and router vias, not counted
V5.M6.AUX.2        2,424      grid vias, not counted
M4.S.5, M5.S.5     136        short side-by-side runs of the router, not counted
M5.W.2             24         the grid's 504 nm M5 straps, not counted
any other          0          would fail
=================  =========  =============================================

A marker of a counted-out rule fails the check where it touches a signal pin. ``make check-macro-pins-selftest`` moves one pin 10 nm toward its strap and passes only when the check fails on the M4.S.2 edge that this opens against the slice's wire. The top routes nothing on M1 to M6 over a slice, so the slice's windows hold all the wiring that meets the register files' pins in the engine.

The command's own DRC of the engine was also run with the pin view in the slices (``--only drc``, 185 of 924 windows, 39 minutes). M4.W.3 no longer fails, since the slices' wires now end on drawn pins, and M4.S.2 gives 240 markers. Every one of them is a vertical edge 0.024 um high, in pairs 0.024 um apart, which is the LEF's gap from a pin to its strap and nothing of the slice's or the top's wiring:

::

  FAIL  drc          3 of 5 items passed, 2365 s
        fail pending/rule/M4.W.3: nothing fails under the pending row lovat_mbe:drc:rule/M4.W.3: remove the row
        fail rule/M4.S.2: 240 of 'Min. horizontal spacing between M4 : 40nm' at (227.41, 36.97) in lovat_mbe, ...

The engine was not run with the pin view in a whole run, and the windows that the command did not draw were not checked by it.
