R39 Release 1.5: four repairs of the top, a new top layout and the sustained full-load run
==========================================================================================

Release 1.3's top had four faults: a run header with blur on cost the mapper two cycles, so full load reached 15.0 updates a cycle against 15.2; a core reset that began 3 or 4 cycles after a register-file reset ended left GO at 0; a bad beat that waited at the source port behind a full FIFO set ERR.STREAM only when it reached the head of the port queue; and the assertions of the FIFO, the source port and the merge had been deleted rather than held off until the reset had acted. The full-load check itself rested on a case of 3 tiles that fitted in the FIFO, so it read the case's own source ceiling, 15.746, for any engine faster than about half a beat a cycle. R39 mends the four at their causes, replaces the full-load case, lays the top out anew and signs both levels off again.

Tests first
-----------

The bench's tests were written from the interface by an engineer who did not write the RTL, and each fails on release 1.3's RTL::

  BENCH FAIL workload: updates_per_cycle 14.992 is below 15.2 (3145728 updates in 209824 cycles)
  BENCH FAIL resets: COMMIT reads 00000000 after a core reset that fell 4 cycles after a register-file reset released with axil_clk high, expected 00000001
  BENCH FAIL errors: ERR reads 00000000 in a read started at the handshake of an invalid header behind a full FIFO, answered 13 cycles after it, and STREAM first read back after 61

The workload case is now the sustained run at the least favourable point of the definition: 96 tiles of 64 runs of 32 pixels, each streak a 45-degree diagonal of 16 samples inside its tile, the source always valid and ``m_axis_tready`` high. ``FIGURE updates_per_cycle`` counts the in-tile samples over the cycles from the first source beat taken to the last output beat, less one tile's readout of 2,048 cycles, so the engine and not the FIFO sets it. The power window runs from the first output beat of the third tile to the last source beat. The drain is held to the interface's corrected bound of 4,096 + 3,072 x 4/``LANES`` cycles.

RTL
---

The mapper's three run multipliers are shared by the two transforms, and the close transform's datapath runs one token stage behind the open one: the multipliers take a run header's close products in the cycle after its open products, while the token behind it, which needs none, passes. A run header waits a cycle behind another run header with blur on, and a start-of-field header with a commit pending waits until no token in the first 9 stages reads the old set. A first repair gave the close transform its own three multipliers, which kept the period but brought the top to 11,450 scanned flops, over the 10,000 that its four chains of 2,500 hold, and placement stopped::

  Error: global_place.tcl, 78 scan stitch: 11450 flops need chains of 2863, over the limit of 2500

The shared multipliers, without the copies of the bias and step that the multipliers held, bring the top to 9,840 scanned flops (9,918 in release 1.3).

The register-file reset sets the commit request to 1 on ``axil_clk`` and the acknowledge to 0 under its core-clock copy, whatever the core reset does, and it opens the engine gate, behind which the acknowledge sits. The source port judges each beat in the cycle after it is taken, keeps the tile and run state in force for it beside it in the two-entry queue, and raises the stream error at the third ``clk`` edge after the handshake. The five assertions are back with their properties unchanged, each held off by a qualifier that starts at 0 by its initializer and rises once its module's reset has acted, so that random start states do not fire them; each fires on a copy of the RTL broken for it. Synthesis removes them and their qualifiers, and the slice's netlist is byte-identical to release 1.2's.

===================================  =================  ============
Figure                               release 1.3's RTL  release 1.5
===================================  =================  ============
output tile period, runs of 32       2,185 cycles       2,122 cycles
updates a cycle, sustained run       14.992             15.437
first read of ERR that shows STREAM  61 cycles          13 cycles
top registers in synthesis           9,922              9,844
===================================  =================  ============

A review of the change (the seventh in Lovat-MBE design review) found six minor cases, which the documents now answer; one of them, run headers directly behind another with blur on, led to the ``headers`` case, which fails on a copy of the RTL without the wait::

  BENCH FAIL commit: output mismatch in headers, tile 0 pixel 0 (x 0, y 0)

Another case, a bad source beat at the edges of a clear of ERR.STREAM, led to a sweep of 15 placements in the ``errors`` run, as for DONE at the output port: beats taken up to the ``axil_clk`` edge that takes the clear are cleared with it, later ones leave the flag set and ``irq`` high. It fails on copies of the RTL whose stream error reaches ERR a cycle later or earlier::

  BENCH FAIL stream_clear: 1 placements of a bad beat against a clear of ERR.STREAM gave the wrong flag or irq, first: ERR reads 00000004 and irq 1 with the beat taken 0 clk edges after the clear

The interface's W1C rule now gives the clear's edge in ``clk`` edges, the second after the next ``axil_clk`` edge after the one that takes the write, where it had named a core cycle that could be read a cycle early.

Bench
-----

The sign-off command's simulator used to copy the register handshake tasks into every one of their 890 callers and every test into one process: the bench with ECO 1's tests compiled into one C++ function of 301 MB, half an hour and 13 GB. The register tasks now hand their request to one process for each channel pair, and each test step runs in a process of its own. The same bench compiles in 8.5 minutes at four jobs and 1.3 GB, and the sign-off command's bench check, compilation included, took 104 s.

Layout
------

The top's flow takes the 1.55 GHz grade's settings that serve any clock: release 1.3's pins from its table, M7 four times as dense over the slices, every port buffer kept, the FIFO macros on leaves of their own and the tree above the leaves on M6 and M7. A trial on release 1.3's sources left one gated leaf at 61.1 ps of clock slew at SS, behind an ICGx1; clock gates whose loads see more than 42 ps with placement parasitics now step up a size, and the worst clock path slew of the top is 50.1 ps. Both levels were built with the default six threads. The top's outline is release 1.3's, 273.726 x 326.16 um, and ``scripts/pin_table.py`` run on its final DEF writes a table equal, line for line, to ``flow/lovat_mbe/pins.txt``, which was written from release 1.3's top layout: the same 264 signal pins in the same order, on the same layers, at the same centres and sizes.

=======================================  ========================  ==================
Figure                                   release 1.3, changed top  release 1.5
=======================================  ========================  ==================
top synthesized cells, sign-off count    52,219                    52,830
longest top scan chain                   2,481                     2,460
routed setup and hold, top's own timing  +30.8 and +16.4 ps        +30.6 and +32.3 ps
setup and hold, sign-off command         +35.8 and +6.4 ps         +30.0 and +12.3 ps
flat setup at SS and hold at FF          +18.4 and +4.1 ps         +18.4 and +4.5 ps
insertion at SS, every core-clock sink   389.0 to 448.8 ps         345.2 to 391.7 ps
engine skew at SS                        59.8 ps                   46.4 ps
top clock path slew at SS                59.3 ps                   50.1 ps
published stream port latency, SS, FF    367 and 222 ps            312 and 203 ps
=======================================  ========================  ==================

The latency check's window follows the new layout: the port paths' slacks at zero offset allow 61 ps before and 83 ps after the neighbours at SS and 45 and 42 ps at FF, and the published latency is the middle of the range whose window holds every register, 312 ps at SS (266.2 to 358.8) and 203 ps at FF (179.8 to 226.2). The chip's padding rises from 273 to 328 ps at SS. Rebuilt here, the slice's netlist and its timing are release 1.2's (setup +27.8 ps, hold +5.4 ps in sign-off), while its layout differs slightly from R26's record: 205,026 um of wire against 204,695 um and 4,667.6 um2 of cells against 4,667.7 um2.

Sign-off
--------

Both levels were built with ``make`` at commit 76d653d in the working checkout, and the sign-off command was run on each with its record option, the slice first (``signoff run signoff/mbe_slice.toml -j 6 --record``, 27 minutes, beside a CI run) and then the top (65 minutes, alone)::

  PASS  bench        15 of 15 items passed, 1087 s
  PASS  drc          3 of 3 items passed, 1295 s
  PASS  power        3 of 3 items passed, 1547 s
  PASS  gatesim      24 of 24 items passed, 1550 s
  PASS  ir           2 of 2 items passed, 1579 s
  PASS  mutants      2 of 2 items passed, 1599 s
  SIGNOFF PASS mbe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  PASS  slack        42 of 42 items passed, 460 s
  PASS  bench        16 of 16 items passed, 1340 s
  PASS  power        4 of 4 items passed, 1613 s
  PASS  ir           2 of 2 items passed, 2189 s
  PASS  gatesim      24 of 24 items passed, 2438 s
  PASS  mutants      2 of 2 items passed, 3649 s
  PASS  drc          3 of 3 items passed, 3886 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS lovat_mbe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff_mbe_slice.txt`` and ``runs/signoff_lovat_mbe.txt`` hold the console lines, and ``runs/signoff.csv`` the recorded figures. R38 took 171 minutes for the grade's top, most of it in the bench compilations; the same checks now take 65.

- Setup at SS +30.0 ps (``u_mapper.u_close.u_recip.error_q[1]`` to ``refine_low_q[24]``); hold +33.0 ps at SS, +27.1 ps at TT and +13.2 ps at FF in the functional mode and +12.3 ps at FF in the shift mode, on ``s_axis_tdata[16]`` into the input queue.
- Power at the workload's settled window, at TT: 349.9 mW for the engine (each slice counted with the 76.7 mW of its own run); release 1.2 read 320.2 mW on the short workload. Drop at the workload's power: top VDD 1.55% and VSS 1.59% against 2.0%, slice VDD 0.26% and VSS 0.31% against 0.4%. Estimates, as they rest on the fake SRAM views.
- Mutants: slice 30 of 30 and 20 of 20; top 28 of 30 and 19 of 20, the three survivors that R07 explains. The command builds each mutant from the design as synthesis reads it (``mutants/mutated.v`` holds no assertion), so the restored assertions run in its unmutated runs and in ``make check-gate-mutants``, which patches the RTL itself, but not in its mutant runs. Coverage 100% at both levels (1,146 lines and 552 branches at the top).
- DRC: no marker outside the 16 rules that stock blocks break too, on the 185 of the die's 924 windows that the command draws.
- 52,830 synthesized cells at the top; 9,549.7 um2 of cells; 459,020 um of wire.

``make signoff`` was then run in one invocation on a clean clone of commit c639eb7, which adds the bad-beat sweep to the bench, in an empty environment, beside a CI run for its first 18 minutes. It rebuilt both levels to GDS with the same routed slacks, ran the sign-off command on each without the record option, so that its figures were compared with those recorded above, and ran every own check. It took 112 minutes and passed::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS mbe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  mutants      2 of 2 items passed, 3137 s
  PASS  drc          3 of 3 items passed, 3237 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS lovat_mbe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks passed on the same layouts, in the working checkout each run by its make target and in ``make signoff`` together: flat timing of both modes at SS, TT and FF, the latency window, the clock reports of both levels, SLVT (2.81%) and gating (99.80%) shares, power (full load 134.2 mW of standard cells and 109.8 mW of SRAMs at TT, idle 1.28%, blur off 38.27%, no clock net or gate enable in X in the idle windows), the drop map at 1.25 times full load (VDD 1.36%, VSS 1.48%), the four-state reset check on RTL and netlist, the scan shift through all 36 chains, the floorplan and scan targets, and the hand-off views. CI (``.ci/run`` on a clean clone of commit 76d653d) passed in 1,053 s (18 minutes), beside the slice's sign-off run, with the same routed slacks and net counts as the working checkout. After the sweep of a bad beat against a clear joined the bench, CI on a clean clone of commit c639eb7 passed again, in 1,071 s, beside ``make signoff``.

Not run
-------

The release runs (``--release``) of the two levels were not made. The grade at 1.55 GHz was not rebuilt with the repairs.
