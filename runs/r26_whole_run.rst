R26 The whole run with the FIFO macros on the register tree
===========================================================

``make signoff`` was run on a clean checkout of commit 8b312fe into an empty build folder, and took 75 minutes. It synthesized and laid out both levels, ran the sign-off command on the slice and then on the engine (six jobs each), and ran the project's own checks, flat timing now at SS, TT and FF with the engine's skew judged over every core-clock sink. The slice's DEF equals that of R23 and R24, and the top's that of R25's trial build.

Both levels gave SIGNOFF PASS, ``signoff/pending`` is empty, every own check passed, and ``make`` exited 0.

Sign-off command
----------------

=============================  ===================  ===================
Figure                         ``mbe_slice``        ``lovat_mbe``
=============================  ===================  ===================
verdict                        SIGNOFF PASS         SIGNOFF PASS
checks passed                  29                   30
setup slack, worst mode        +27.8 ps             +35.9 ps
hold slack, worst mode         +5.4 ps (FF)         +9.8 ps
clock latency, skew            219 ps, 26.9 ps      389 ps, 41.4 ps
power (typical corner)         70.4 mW              320.3 mW
static drop                    0.28% (limit 0.4%)   1.88% (limit 2.0%)
synthesized cells              22,684               52,815
placed cells                   28,210               62,703; 142,999 synthesized over all levels
wire length                    205,026 um           479,282 um
router violations              0                    0
DRC markers judged             0                    0 on 185 of 924 windows
mutants killed                 100%, 100%           93.3%, 95.0%
line and branch coverage       100%, 100%           100%, 100%
=============================  ===================  ===================

The engine's three surviving mutants are those of R07. The ``record`` check passed at both levels. The excerpts are in ``runs/signoff_mbe_slice.txt`` and ``runs/signoff_lovat_mbe.txt``.

Own checks
----------

=================================  ============================================================  ========
Check                              Result                                                        Limit
=================================  ============================================================  ========
flat timing, func at SS            setup +18.4 ps, hold +25.2 ps                                 0
flat timing, func at TT            hold +16.8 ps                                                 0
flat timing, func at FF            hold +8.8 ps                                                  0
flat timing, shift                 setup +691.0 ps at SS; hold as in func at each corner         0
insertion, flat                    379.4 to 438.2 ps at SS over every core-clock sink            640 ps
engine skew, every sink            58.8 ps at SS, 51.8 ps at TT, 54.7 ps at FF                   120 ps
slice skew                         27.8 ps at SS                                                 60 ps
stream port latency, SS            336.4 to 371.1 ps, window 275 to 443 ps                       window
stream port latency, FF            203.3 to 228.8 ps, window 175 to 259 ps                       window
clock path slew in the slice       54.1 ps at SS in both modes                                   60 ps
slice insertion share at SS        224.0 to 251.8 ps                                             300 ps
SLVT share                         2.82% (1,237 cells a slice, none in the top)                  32%
flops behind clock gates           99.81%                                                        90%
idle power                         1.12% of full-load standard-cell power                        15%
blur-off power                     39.52% of full-load standard-cell power                       45%
drop at 1.25 times full load       VDD 1.87%, VSS 2.09%                                          3%
four-state reset check             every output known from cycle 8, RTL and netlist
scan shift                         36 chains, 830 to 2,479 flops, each shifted
floorplan and scan targets         all passed at both levels
=================================  ============================================================  ========

What limits the flat timing: the worst setup paths end in each slice's rasterizer (``u_rast.sample_x_q[7][12]``, +18.4 ps in all four), inside the slice, which repairs setup to 10 ps in its own timing. The worst hold paths are scan shift paths into the rasterizer (``u_rast.sample_y_q[10][11]``, SI pin, +8.8 ps at FF and +16.8 ps at TT in all four slices), which the slice repairs to 10 ps in its own timing. The flat setup margin stays above R18's +6.7 ps. The stream port registers lie inside the windows that commit 467914e published, with at least 6.9 ps of slack at the windows' edges (input hold at SS).

The FIFO macros arrive at 379.4 and 380.1 ps at SS, with the registers. The top's ``clk`` tree reaches 69.5 ps of slew at SS at ``clockgate$_562/CLK``; the top's constraints set no clock path slew limit, so the check reports it only.

Power and drop figures rest on the fake SRAM views and are estimates. At TT the engine draws 238.7 mW at full load (134.7 mW of standard cells, 104.0 mW of SRAMs in their enabled cycles), 1.5 mW idle and 53.2 mW of standard cells with blur off; no SRAM is enabled in the 2,000 idle cycles. ``make handoff`` built and checked the views of both levels from this build, and the top's SS and FF Liberty views carry the published stream port latency (360 ps and 220 ps). The power check's report of the three runs (window, corner, annotated pins and the power of each level) and the drop map's report with the worst points and their places are in ``runs/power_ir_r26.txt``. The worst VDD point is a clock buffer of ``u_slice1`` at 211.0, 33.2 um (13.06 mV), and the worst VSS point a cell of ``u_slice0`` at 62.7, 67.5 um (14.63 mV), both in the top's coordinates. The drop maps ``runs/lovat_mbe_ir_vdd.png`` and ``runs/lovat_mbe_ir_vss.png`` and the layout pictures ``runs/lovat_mbe_final.png`` and ``runs/mbe_slice_final.png`` were drawn from this run's build (``make pictures``).

Not run: the engine's DRC on the windows that the command did not draw.
