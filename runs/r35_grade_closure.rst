R35 The 1.55 GHz grade closed at 645 ps
======================================

The grade is release 1.3's function at a core clock of 645 ps. Its sources are release 1.3's patched copy with the grade's patches in ``g1550/`` (the clock periods in the constraints and design descriptions, the grade's layout settings, and its own checks' options), built by the project's rules in ``build/g1550`` (``make -f g1550.mk g1550-layout``). Layout runs with eight threads. The final figures are from the layouts of commit 2e4816f (a7).

Release 1.3 at 645 ps
---------------------

Release 1.3's routed layouts were timed first against the grade's constraints at SS, with release 1.3's slice views at the top. The slice missed by 45.7 ps at 326 register inputs and the top by 33.2 ps at 855::

  u_rast.sample_x_q[7][12]$_DFFE_PP_/D (SDFHx3_ASAP7_75t_L)  832.14  877.79  -45.65 (VIOLATED)
  g_lane[3].u_lane.sum_q[0][15]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  831.25  867.15  -35.90 (VIOLATED)
  u_mapper.u_x_sum.u_part_q[0][31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  994.91 1028.15  -33.24 (VIOLATED)
  u_fifo.g_macro[0].u_ram.u_macro/ce_in (fakeram7_256x256)  925.09  958.02  -32.93 (VIOLATED)
  u_mapper.u_open.u_recip.refine_low_q[24]$_DFFE_PP_/D (SDFHx3_ASAP7_75t_R)  989.98 1020.27  -30.29 (VIOLATED)

The slice's worst misses are the rasterizer's sample coordinates and the lane sum loop, and the top's the mapper's partial sums and reciprocal refinement, one FIFO enable and the TILES count. Every miss lies within 46 ps, about 7% of the period, and release 1.3's logic is RVT and LVT alone outside the slice's clock tree (2.82% SLVT). The first attempt therefore took the budgeted lever alone: SLVT for the logic of both levels, with RTL, floorplan and macro placement as in release 1.3. The slice's barred cell list keeps SLVT off the logic in release 1.3; the grade's rules lift that bar, and the top reads the SLVT libraries, LEF and fillers as the slice does.

Attempts
--------

The first attempt met 645 ps at both levels. The rest of the runs mended the top's clock tree and grid and the flat hold of the register interface's outputs, each at the cause that its report showed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 15 15 30

   * - Run
     - Change
     - Top setup / hold at SS (ps)
     - Top clock slew at SS
     - Finding
   * - a1
     - SLVT for the logic at both levels
     - +25.0 / +9.2
     - 73.5 ps, fails
     - slice +14.7 / +26.3; the top's worst clock pins are 11 clock gates on ``clknet_leaf_5_clk``, which also drives a FIFO macro's 25 fF clock pin, moved there after the tree by the FIFO clock step
   * - a2
     - each FIFO macro on a buffer of its own, a copy of the chosen leaf's, fed from that leaf's input net
     - +22.9 / +23.1
     - 50.9 ps
     - passes; the root wire runs 161 um up the spine with a BUFx12f at the pin and one every 80 um, on M7 and M5
   * - a3
     - trunk nets on M6 and M7, and a bound of 80 um between tree buffers
     - +27.7 / +20.1
     - 52.8 ps
     - the bound moved the first buffer 42 um from the pin, whose wire then took 41.0 ps; the bound is dropped
   * - a4
     - trunk nets on M6 and M7 alone
     - +32.2 / +21.5
     - 85.2 ps, fails
     - the copy of a BUFx4 leaf buffer drives a FIFO macro's clock pin
   * - a5
     - the FIFO macros' buffers are the tree's strongest, BUFx12f
     - +25.2 / +14.8
     - 58.1 ps
     - own checks: flat hold of ``s_axil_rdata[1]`` in the shift mode at FF -2.5 ps; drop at 1.25 times full load 2.07% (VDD) and 2.30% (VSS)
   * - a6
     - M7 four times as dense over the slices; top hold margin 20 ps
     - +30.8 / +33.3
     - 54.5 ps
     - every own check passes, but 143 of the top's 264 signal pins lie up to a few tracks from release 1.3's
   * - a7
     - the top's pins placed from a table of release 1.3's pins
     - +32.4 / +37.7
     - 50.0 ps
     - every own check passes; both levels' pins, pin order and outlines equal release 1.3's

In a5 the register interface's outputs were repaired at the top against the mean arrival of the top's own registers, while the shift mode's flat timing counts them from the mean over every register of the engine, the slices' included, which comes some 12 ps later at FF. The top's hold margin rose from 10 to 20 ps. From a6 on every flat hold margin is at least 9.2 ps, and the smallest lies inside the slices. The top's pins are placed by ``place_pins`` in release 1.3's flow, which follows the netlist, so the grade's netlist moved some of them; the grade's floorplan places each pin from ``flow/g1550/lovat_mbe_pins.txt``, which ``scripts/pin_table.py`` wrote from release 1.3's top layout. The slice's pins are fixed by its own script and were already equal.

The top's grid was judged with the grid run at full load, scaled to the grade's 3.3 W/mm2, at 0.63 V. The drop to the slices' pins dominates, and each variant changed one thing:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Grid
     - VDD drop
     - VSS drop
   * - release 1.3's
     - 1.95%
     - 2.04%
   * - M6 to M7 cut pitch 0.066 um in place of 0.078
     - 1.93%
     - 2.02%
   * - M8 and M9 straps at a ninth of the bump pitch, 1.78 um wide
     - 1.83%
     - 1.88%
   * - M7 pairs twice as dense everywhere
     - 1.79%
     - 1.86%
   * - M7 pairs four times as dense over the slices
     - 1.55%
     - 1.58%

M7 is at its widest allowed width (0.544 um), and the routed top has no signal wire on M7 over the slices, where the slices' own layers end at M6. The dense M7 over the slices therefore costs no routing. Over the spine, where the FIFO macros' pin strip is short of vertical tracks, M7 stays as in release 1.3.

Results of a7
-------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - slice, routed, SS
     - setup +14.7 ps, hold +26.3 ps
   * - top, routed, SS
     - setup +32.4 ps, hold +37.7 ps; no router violation
   * - flat timing, func, SS
     - setup +14.7 ps, hold +26.3 ps, insertion 363.3 to 421.2 ps, skew 57.9 ps
   * - flat timing, func, TT and FF
     - hold +16.3 ps and +9.2 ps
   * - flat timing, shift, SS, TT and FF
     - hold +26.3, +16.3 and +9.2 ps
   * - clock reports
     - slice 50.6 ps, top 50.0 ps at SS; slice insertion within 300 ps, skew 27.2 ps
   * - SLVT share
     - 13.83% of the engine's cells, 12.76% at the top, 14.49% in the slice
   * - power at the grade's clock
     - full load 152.0 mW of cells (266.5 mW with the macros' stated power); idle 1.35% (1.27% after reset), blur off 40.62%
   * - drop at 1.25 times full load
     - VDD 1.51%, VSS 1.62%
   * - latency
     - stream port registers 334.3 to 383.8 ps at SS and 199.3 to 229.6 ps at FF
   * - pins against release 1.3
     - equal at both levels, in the DEFs and the slice's LEF
   * - reset check, scan shift, floorplan and scan targets
     - pass; 36 chains of 830 to 2,480 flops

The smallest flat hold margins are scan links inside the slices: +26.3 ps at SS from ``u_readout.u_div.remainder_q[2][8]`` to ``remainder_q[3][9]``, +16.3 ps at TT from ``remainder_q[1][9]`` to ``remainder_q[1][8]`` and +9.2 ps at FF from ``u_rast.sample_y_q[15][4]`` to ``sample_x_q[15][4]``. The published stream port latency follows from the latency row and from the slacks of the port paths at zero offset (input setup 62.8 ps and input hold 76.0 ps at SS, output hold 45.8 ps and input hold 38.8 ps at FF): 357 ps at SS with 62 ps before and 75 ps after, and 217 ps at FF with 45 ps before and 38 ps after.

Not run here: the sign-off command on the top, and the grade's whole run from a clean checkout, which R36 records. The top of a7 then failed the sign-off command's port buffer check in R36; R37 records the final layouts, in which every port buffer is kept, and its figures replace those of a7 for the top and the engine, with the latency windows derived again.
