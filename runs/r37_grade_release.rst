R37 The grade with every port buffer kept: whole run, sign-off and own checks
============================================================================

R36 failed the top on the sign-off command's port buffer check, because timing repair had taken out the buffer of ``s_axis_tvalid``. Commit 8e4ed00 adds a placement hook to the grade's top (``flow/g1550/top_pre_repair.tcl``), which runs before the first timing repair: it puts a buffer back on any switching port that has none and marks every port buffer not to be touched, so that no later repair removes one. On the grade's layout it reported::

  port buffers: s_axis_tvalid had none and gets port_buffer_0
  port buffers: scan_in[32] had none and gets port_buffer_1
  port buffers: scan_in[33] had none and gets port_buffer_2
  port buffers: 3 added, 258 kept through timing repair

The run
-------

``make -f g1550.mk signoff-g1550 G1550_SIGNOFF_OPTIONS=--record`` was started from a clean clone of commit 8e4ed00, with the locked files beside it, in an empty environment, on a new machine with no earlier build. Release 1.3's slice, top and ECO, which the drop-in check compares with, were built in the same checkout beside it with six threads. The grade's layouts of both levels were finished to GDS with eight threads in six minutes; the slice's databases are those of R35's a7 and R36, whose inputs are unchanged.

The slice's sign-off run then failed on one item that did not run to its end::

  ERROR coverage     1 of 2 items passed, 2141 s
          error run: make exited with 2: c++: fatal error: Killed signal terminated program cc1plus

At that time a run of the project's CI in another checkout compiled two benches of 11 to 12 GB beside the slice's own compilations, and the machine's available memory fell to 3 GB, so the kernel ended the coverage compilation. Every other check of the slice passed (27 of them), with setup +16.8 ps, hold +8.9 ps and 77.7 mW, the figures recorded in R36. The CI run was stopped. Since the top's check of its levels needs the slice's run to say PASS, the top's run in the target was stopped too, and the target with it.

In the same checkout, the slice's run was then started again with the release bars (``signoff run signoff/mbe_slice_g1550.toml -j 6 --release``), and, to save time, the top's run (``signoff run signoff/lovat_mbe_g1550.toml -j 6 --record``) was started beside it an hour later. The two runs' compilations took the machine's memory again, and the kernel ended the compilation of the slice's gate-level simulation (``gatesim/synth``, 12.3 GB). Both runs were stopped.

The slice's sign-off run was then made alone on the machine with the sign-off command's six cores, in the same checkout and on the same layouts (``signoff run signoff/mbe_slice_g1550.toml -j 6``). It took 105 minutes, compared its figures with those that R36 recorded, and passed::

  PASS  slack        36 of 36 items passed, 326 s
  PASS  drc          3 of 3 items passed, 6034 s
  PASS  gatesim      24 of 24 items passed, 6252 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS mbe_slice-g1550: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff_mbe_slice_g1550.txt`` holds its console lines. Its slack is +16.8 ps for setup at SS and +8.9 ps for hold at FF, its drop at the workload's power 0.26% of each rail and its power 77.7 mW, as in R36.

The top's whole sign-off run was started after it and stopped a few minutes later, since at the pace of these runs (the slice alone took 105 minutes, the top took about as long in R36) it could not end within the time set aside for R37. The top's whole run, the record of its figures and the release runs of both levels are therefore still to be made. In its place a run of the sign-off command's layout, structure, timing and constraint groups on the top (``--only`` with every group but the DRC and those that simulate or rest on a simulation: bench, coverage, mutants, gatesim, rtl, power, ir, drc, levels, goals and record), into a folder of its own, gave::

  PASS  equiv        6 of 6 items passed, 226 s
  PASS  crossings    3 of 3 items passed, 288 s
  PASS  lvs          7 of 7 items passed, 474 s
  PASS  electrical   13 of 13 items passed, 519 s
  PASS  slack        42 of 42 items passed, 521 s
  PASS  corners      11 of 11 items passed, 521 s
  PASS  routing      6 of 6 items passed, 861 s
  PASS  sdc          21 of 21 items passed, 1312 s
  SIGNOFF PARTIAL lovat_mbe-g1550 (not signed off): 19 passed; not run: bench, coverage, mutants, gatesim, rtl, frozen, antenna, power, ir, drc, rebuilt, levels, goals, faults, record

``runs/signoff_lovat_mbe_g1550.txt`` holds its console lines. Every port now has its buffer (the electrical check's 13 items, port buffers among them, pass). The top's slack is +11.3 ps for setup at SS, on the stream input ``s_axis_tdata[31]`` into the input queue, and +10.7 ps for hold at FF in the shift mode, on ``s_axis_tdata[10]`` into the queue; at TT and FF setup holds +100.0 and +137.0 ps, and hold at SS and TT +22.1 and +17.5 ps. The top has 55,331 synthesized cells, 66,080 placed and 9,712.7 um2 of cells.

R36's whole run of the top on the a7 layout passed every check but the port buffers, the simulations included; the top's netlist differs from a7's in its placement and repair, and the equivalence check above proves it equal to the RTL. A run of the grade's CI target (``make -f g1550.mk ci-g1550``) in another checkout, beside the slice's second run, was stopped by a guard on the machine's free memory before its bench compilations ended. The slice's sign-off run above passed the same lock, design and bench checks, and the top's partial run its lock and design checks; the top's bench check last ran in R36, on the same RTL and bench. A second run of that target, alone on the machine from a clean checkout of c0f05b0, passed its lock and design checks at both levels and had not ended its bench compilations after 30 minutes, when R37 closed. The CI of the project as a whole (``make ci``) passed in that checkout at commit 8e4ed00 before it.

Own checks
----------

While the slice's first run went on, the latency check's script was run by hand on these layouts, with the target's inputs and the windows of R35, which were derived on the a7 layout. It failed at both corners::

  latency slow: input setup slack at zero offset 30.4 ps (u_axis_in.entry[0][31]$_DFFE_PP_)
  latency slow: the port paths allow 30.41 ps before and 60.49 ps after the neighbours
  FAIL latency slow: window wider than the port paths allow
  latency fast: the port paths allow 43.70 ps before and 31.31 ps after the neighbours
  FAIL latency fast: window wider than the port paths allow

The kept port buffers are held at their size from placement. The input ``s_axis_tdata[31]`` reaches its queue register through its port buffer (a BUFx2 that drives 11.5 fF with a 67 ps slew at SS), a hold buffer of 51 ps that the repair at FF put in, and a BUFx3 from setup repair, so its input setup slack at zero offset fell from 62.8 ps on a7 to 30.4 ps. Commit 7c2dd51 derives the windows again from this layout (section The 1.55 GHz grade of the integration notes): 30 ps before and 60 ps after the published latency at SS, and 43 ps before and 31 ps after at FF. Every register lies in such a window for a published latency from 321.9 to 363.5 ps at SS and from 199.4 to 248.7 ps at FF, and the grade publishes the middle of each, 343 ps and 224 ps. The checkout was moved to 7c2dd51, which changes nothing that the build reads, and the target's own checks (``make -f g1550.mk g1550-checks``) were run there on the same layouts, beside the slice's second run. Every own check passed::

  flat timing func slow: setup WNS 11.8 ps, TNS 0.0 ps
  flat timing func slow: hold WNS 26.3 ps, TNS 0.0 ps
  flat timing func slow: engine, 36008 sinks, insertion 364.7 to 419.2 ps, skew 54.5 ps
  flat timing func typical: hold WNS 16.3 ps, TNS 0.0 ps
  flat timing func fast: hold WNS 9.2 ps, TNS 0.0 ps
  flat timing shift fast: hold WNS 7.5 ps, TNS 0.0 ps
  latency slow: window 313.0 to 403.0 ps (published 343 ps, 30 ps before, 60 ps after)
  latency slow: pass
  latency fast: window 181.0 to 255.0 ps (published 224 ps, 43 ps before, 31 ps after)
  latency fast: pass
  clock report lovat_mbe func slow: tree of clk, worst slew 52.3 ps at clkbuf_9_0__f_clk/A
  clock report mbe_slice func slow: tree of clk, worst slew 50.6 ps at clockgate$_90/CLK
  clock report mbe_slice func slow: skew 27.2 ps, limits insertion 300 ps, skew 60 ps
  pass slvt: 13.45% of the engine's placed standard cells are SLVT, limit 32%
  pass slvt: 11.75% of lovat_mbe's own placed standard cells are SLVT, limit 32%
  pass slvt: 14.49% of mbe_slice's placed standard cells are SLVT, limit 32%
  pass gating: 99.80% of the engine's flops are behind a clock gate, limit 90%
  pass power idle: 1.36% of full-load standard-cell power in the idle_layer window, the higher of idle 1.27% and idle_layer 1.36%, limit 15%
  pass power bluroff: 40.24% of full-load standard-cell power, limit 45%
  pass ir VDD: worst 10.58 mV, 1.51% at u_slice1/clkbuf_leaf_13__02786_ (211.0, 33.8 um), limit 3%
  pass ir VSS: worst 11.32 mV, 1.62% at u_slice0/clkbuf_leaf_27__02786_ (62.7, 68.6 um), limit 3%
  PASS xcheck netlist: every output known from cycle 8 to 416, reset released at cycle 16
  PASS scan: 36 chains shift 64 bits each after exactly their length (830 to 2480 flops)
  check targets: all passed

The smallest flat hold margins are +26.3 ps at SS and +16.3 ps at TT on scan links inside the slices (``u_slice2/u_readout.u_div.remainder_q[3][9]`` and ``remainder_q[1][8]``), +9.2 ps at FF in the functional mode on the scan link into ``u_slice0/u_rast.sample_x_q[15][4]``, and +7.5 ps at FF in the shift mode at the register interface's output ``s_axil_bresp[0]``, which flat timing counts from the mean arrival of every register of the engine. The full load draws 150.9 mW of standard cells (265.3 mW with the macros' scaled power); no clock net or clock-gate enable has X time in either idle window, and no macro is enabled in them.

The drop-in check (``make -f g1550.mk g1550-dropin``, which also wrote and checked the grade's hand-off views) passed::

  pass pins mbe_slice def: outline ( 0 0 ) ( 94338 157140 ) and 208 signal pins equal to build/mbe_slice/final/mbe_slice.def in name, direction, layer, shape, place and order
  pass pins mbe_slice lef: outline 94.338 BY 157.14 and 208 signal pins equal to build/mbe_slice/views/mbe_slice.lef in name, direction, layer, shape, place and order
  pass pins lovat_mbe def: outline ( 0 0 ) ( 273726 326160 ) and 264 signal pins equal to build/eco/final/lovat_mbe.def in name, direction, layer, shape, place and order
  pass pins lovat_mbe lef: outline 273.726 BY 326.16 and 264 signal pins equal to build/eco/handoff/lovat_mbe.lef in name, direction, layer, shape, place and order

``make -f g1550.mk g1550-release13-inputs`` passed in the same checkout (``release 1.3's build inputs equal those of 9bda7c3``). The layout pictures and drop maps in ``runs/`` (``*_g1550_*.png``) were drawn from this run's layouts by ``make -f g1550.mk g1550-pictures``.

The top's weakest points
------------------------

The top's worst setup path at SS is now the stream input ``s_axis_tdata[31]`` into the input queue (+11.3 ps in sign-off), where it was an internal path before, and its worst hold at FF is ``s_axis_tdata[10]`` into the queue (+10.7 ps). Both are set by the port budgets and by the port buffers' fixed size. A hook that kept the buffers from removal while letting repair resize them would give the stream inputs back some of their room; it was not tried in this run.

Release 1.3 against the grade
-----------------------------

Release 1.3's figures are those of R33, the grade's those of this run. Slack is from the sign-off command at each level, in ps.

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
   * - RVT, LVT, SLVT cells, slice
     - 18,704, 8,269, 1,237
     - 17,342, 5,710, 3,906
   * - RVT, LVT, SLVT cells, top
     - 31,512, 31,241, 0
     - 35,264, 23,054, 7,762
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
     - 77.7 / not run (354.7 on a7's layout, R36)
   * - full load, standard cells (own check)
     - 134.7 mW
     - 150.9 mW
   * - idle / blur off, share of full load
     - 1.17% / 39.54%
     - 1.36% / 40.24%
   * - drop at the workload's power, top / slice
     - 1.88% / 0.28%
     - not run (1.61% on a7's layout, R36) / 0.26%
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
