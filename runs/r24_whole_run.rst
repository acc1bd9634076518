R24 The whole run with the SLVT slice tree, every check passing
================================================================

``make signoff`` was run on a clean checkout of commit 9ca579f into an empty build folder, and took 73 minutes. It synthesized and laid out both levels, ran the sign-off command on the slice and then on the engine (six jobs each), and ran the project's own checks. The layouts are those of R23: the slice's clock tree of SLVT buffers and clock gates. Their DEFs equal those of R23's trial builds.

Both levels gave SIGNOFF PASS, ``signoff/pending`` is empty, and every own check passed, the slice's insertion share included. ``make`` exited 0.

Sign-off command
----------------

=============================  ===================  ===================
Figure                         ``mbe_slice``        ``lovat_mbe``
=============================  ===================  ===================
verdict                        SIGNOFF PASS         SIGNOFF PASS
checks passed                  29                   30
setup slack, worst mode        +27.8 ps             +33.3 ps
hold slack, worst mode         +5.4 ps (FF)         +9.2 ps
clock latency, skew            219 ps, 26.9 ps      389 ps, 42.3 ps
power (typical corner)         70.4 mW              320.3 mW
leakage (typical corner)       2.11 mW              0.31 mW (top's own)
static drop                    0.28% (limit 0.4%)   1.88% (limit 2.0%)
synthesized cells              22,684               52,815
placed cells                   28,210               61,680; 142,999 over all levels
wire length                    205,026 um           477,299 um
router violations              0                    0
DRC markers judged             0                    0 on 185 of 924 windows
mutants killed                 100%, 100%           93.3%, 95.0%
line and branch coverage       100%, 100%           100%, 100%
=============================  ===================  ===================

The engine's three surviving mutants are those of R07 (the rasterizer's hold term and the two terms of the engine gate's enable). The ``record`` check passed at both levels against the figures renewed in commit d14fc0e; the engine's power, which was not renewed there, came within 2% (320.3 against 320.15 mW). Against R21 the slice draws 0.2 mW more (leakage +0.035 mW, clock +0.18 mW), from its SLVT tree. The excerpts are in ``runs/signoff_mbe_slice.txt`` and ``runs/signoff_lovat_mbe.txt``.

Own checks
----------

=================================  ============================================================  ========
Check                              Result                                                        Limit
=================================  ============================================================  ========
flat timing, func at SS            setup +18.4 ps, hold +25.2 ps                                 0
flat timing, func at FF            hold +8.8 ps                                                  0
flat timing, shift at SS and FF    setup +689.8 ps, hold +25.2 ps (SS) and +8.8 ps (FF)          0
insertion at SS, flat              383.6 to 439.3 ps over the engine's core-clock sinks          640 ps
skew at SS, engine and slice       55.7 ps, 27.8 ps                                              120, 60
stream port latency, SS            338.9 to 380.1 ps, window 291 to 453 ps                       window
stream port latency, FF            204.1 to 235.6 ps, window 179 to 269 ps                       window
clock path slew in the slice       54.1 ps at SS in both modes                                   60 ps
slice insertion share at SS        224.0 to 251.8 ps                                             300 ps
SLVT share                         2.84% (1,237 cells a slice, none in the top)                  32%
flops behind clock gates           99.81%                                                        90%
idle power                         1.13% of full-load standard-cell power                        15%
blur-off power                     39.54% of full-load standard-cell power                       45%
drop at 1.25 times full load       VDD 1.87%, VSS 2.09%                                          3%
four-state reset check             every output known from cycle 8, RTL and netlist
scan shift                         36 chains, 830 to 2,479 flops, each shifted
floorplan and scan targets         all passed at both levels
=================================  ============================================================  ========

What limits the flat timing: the worst setup paths end in each slice's rasterizer (``u_rast.sample_x_q[7][12]``, +18.4 ps in all four), inside the slice, which repairs setup to 10 ps in its own timing. The worst hold paths are scan shift paths into the rasterizer (``u_rast.sample_y_q[10][11]``, SI pin, +8.8 ps at FF in all four slices), which the slice repairs to 10 ps in its own timing and flat timing reads a little tighter. The flat setup margin stays above R18's +6.7 ps and R21's +16.8 ps.

The top's clock tree now delays the slices' clock pins by 165.3 to 194.2 ps at SS, against the top's own registers, so the engine's insertion is about that of R21 (439.3 against 442.9 ps) with less skew across it (55.7 against 64.9 ps). The stream port registers lie inside the windows that commit 8a6e245 published, with at least 5.9 ps of slack at the windows' edges (output setup at SS).

The top's ``clk`` tree reaches 69.8 ps of slew at SS at ``clkbuf_leaf_0_clk/A``; the top's constraints set no clock path slew limit, so the check reports it only.

Power and drop figures rest on the fake SRAM views and are estimates. At TT the engine draws 238.7 mW at full load (134.7 mW of standard cells, 104.0 mW of SRAMs in their enabled cycles), 1.5 mW idle and 53.3 mW of standard cells with blur off; no SRAM is enabled in the 2,000 idle cycles. The drop maps ``runs/lovat_mbe_ir_vdd.png`` and ``runs/lovat_mbe_ir_vss.png`` and the layout pictures ``runs/lovat_mbe_final.png`` and ``runs/mbe_slice_final.png`` were drawn from this run's build (``make pictures``).

Not run: the typical corner in the project's own timing checks, and the engine's DRC on the windows that the command did not draw.

Found after the run
-------------------

A review of the change after this run (the third review, case T1) found that the flat check judged the engine's skew only over the sinks behind the engine gate. Over every core-clock sink the skew was 146.6 ps at SS, over the engine's 120 ps: the top's tree builder had clocked the two FIFO macros at 292.7 ps, against 414.7 ps in R21. The check now judges every core-clock sink, the macros are moved onto the register tree, and R25 and R26 record the fix. The engine's skew in the table above is that of the gated sinks alone.
