R23 The slice's clock tree in SLVT
==================================

After R21 one of the project's own checks still failed: ``make clock-report-slice`` holds the slice's tree at SS to 300 ps of insertion, the slice's share of the engine's 640 ps (R15), and the slice of R20 and R21 took 274.4 to 310.4 ps. R20 records the first attempt, a bound on the tree builder's skew, which moved the whole tree later. This run finds the cause on the routed slice of R21 and removes it.

Cause
-----

The latest clock pin of that slice, ``g_lane[3].u_lane.sum_q[0][11]`` at 310.4 ps, is reached through three clock gates and six buffers, all LVT (``report_checks -format full_clock_expanded`` at SS on the routed database with its parasitics):

==============================================  ===========  ============
Stage                                           Delay (ps)   Arrival (ps)
==============================================  ===========  ============
port ``clk`` at the north-east corner           8.6          8.6
two ``BUFx12f`` to the slice gate at the centre  66.0         74.6
slice gate (``ICGx4``)                          22.2         96.8
one ``BUFx12f`` to the four lane gates          36.8         133.6
lane gate (``ICGx4``)                           29.7         163.3
three buffers down to the lane's south rows     113.8        277.1
register-level gate (``ICGx4``)                 31.7         308.8
wire to the flop                                1.6          310.4
==============================================  ===========  ============

Of the 310.4 ps, 178 ps are buffers, 83 ps gates, 41 ps wire and 9 ps the port. The wire is set by the distances: from the clock pin at the corner to the centre and on to the far rows of lane 3, about 200 um, near the 180 um of the straight route, so placing the gates elsewhere could gain little. The buffers and gates are the stages that a faster threshold shortens.

An estimate on that database: with every clock buffer swapped to its SLVT twin (285 cells), the sinks spread over 243.7 to 276.8 ps; with the six RTL clock gates as well, 236.6 to 266.8 ps; with all 1,016 clock gates, 230.4 to 261.5 ps. Each SLVT cell has the footprint of its LVT twin.

Change
------

The slice's tree is built of SLVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12f``) and every clock gate of the slice is SLVT; its logic keeps RVT and LVT. The slice's flow reads the SLVT libraries, LEF and GDS. The floorplan swaps the clock gates to SLVT (``CLOCK_GATE_VT``), and the cells that layout may not pick bar every other SLVT cell and the LVT clock gates, so that resizing keeps the gates in SLVT. The tree builder refuses a buffer list of barred cells, so the clock tree step lifts the bar on the SLVT buffers, and the step's own hook sets it again before timing repair. A first build without that second bar put 239 repair buffers and 7 port and hold buffers in SLVT. The filler placer fills beside SLVT cells only with SLVT fillers (DPL-0050 without them), so the slice's fillers include them. The own timing scripts, the equivalence libraries and the slice's picture read SLVT too. The top's flow is unchanged, but its tree is built again around the slices' new latency (see below).

Result
------

Trial builds of both levels from the changed flow (the same DEFs as a clean checkout of commit 8a6e245 gives, at either thread count):

::

  clock report mbe_slice func slow: 6700 register and macro clock pins, insertion 224.0 to 251.8 ps, mean 239.4 ps
  clock report mbe_slice func slow: skew 27.8 ps, limits insertion 300 ps, skew 60 ps
  clock report mbe_slice func slow: tree of clk, worst slew 54.1 ps at g_lane[2].u_lane.clockgate$_33/CLK
  clock report mbe_slice func slow: pass
  clock report mbe_slice func fast: 6700 register and macro clock pins, insertion 144.1 to 167.2 ps, mean 154.2 ps
  pass slvt: 2.84% of the engine's placed standard cells are SLVT, limit 32%
  mbe_slice_routed_setup: WNS 18.4 ps, TNS 0.0 ps
  mbe_slice_routed_hold: WNS 20.1 ps, TNS 0.0 ps
  lovat_mbe_routed_setup: WNS 28.6 ps, TNS 0.0 ps
  flat timing func slow: setup WNS 18.4 ps, TNS 0.0 ps
  flat timing func slow: engine, 35325 sinks, insertion 383.6 to 439.3 ps, skew 55.7 ps
  flat timing func fast: hold WNS 8.8 ps, TNS 0.0 ps
  pass power idle: 1.13% of full-load standard-cell power, limit 15%
  pass power bluroff: 39.54% of full-load standard-cell power, limit 45%

The slice's share passes with 48 ps to spare, and its skew fell from 34.2 to 27.8 ps. Each slice has 221 SLVT clock buffers and 1,016 SLVT clock gates, 1,237 of its 28,210 cells. The top's tree now delays the slices' clock pins more (165.3 to 194.2 ps at SS), to balance them against the top's own registers, so the engine's flat insertion is about the same (439.3 ps against 442.9), with less skew across the engine (55.7 against 64.9 ps). Flat setup rose from +16.8 to +18.4 ps and flat hold at FF from +6.8 to +8.8 ps.

The top's stream port registers came earlier, so the published latencies and allowances were set again from this layout (commit 8a6e245): 366 ps with 75 ps before and 87 ps after at SS, and 224 ps with 45 ps each side at FF. ``make check-latency`` then passed at both corners. The whole run R24 is made on this layout.
