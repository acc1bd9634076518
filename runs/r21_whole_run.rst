R21 The whole run of both levels, signed off
=============================================

``make signoff`` was run on a clean checkout of commit 2451e7c into an empty build folder, and took 68 minutes. It synthesized and laid out both levels, ran the sign-off command on the slice and then on the engine (six jobs each), and ran the project's own checks. The layouts are those of R20: the grid's enclosures on the register files' straps trimmed, the slice repairing setup to 10 ps and the top to 20 ps, and the register interface's outputs repaired for hold against the core clock. Their DEFs equal those of the trial builds of R20 and of the stopped run at commit 8317c69.

Both levels gave SIGNOFF PASS, and ``signoff/pending`` is empty. Every own check passed but one: the slice's clock report fails the project's own share of 300 ps of insertion for the slice (310.4 ps at SS), as R20 describes.

Sign-off command
----------------

=============================  ===================  ===================
Figure                         ``mbe_slice``        ``lovat_mbe``
=============================  ===================  ===================
verdict                        SIGNOFF PASS         SIGNOFF PASS
checks passed                  29                   30
setup slack, worst mode        +21.3 ps             +29.6 ps
hold slack, worst mode         +9.7 ps              +7.5 ps
clock latency, skew            270 ps, 34.2 ps      378 ps, 41.5 ps (R22)
power (typical corner)         70.2 mW              320.2 mW
static drop                    0.30% (limit 0.4%)   1.88% (limit 2.0%, R22)
synthesized cells              22,684               52,815
wire length                    204,695 um           474,506 um
router violations              0                    0
DRC markers judged             0                    0
mutants killed                 100%, 100%           93.3%, 95.0% (R22)
line and branch coverage       100%, 100%           100%, 100%
=============================  ===================  ===================

The engine's DRC ran on the same 185 of its 924 windows as in R18 and found nothing to judge:

::

  PASS  drc          3 of 3 items passed, 2689 s
        note: the deck ran on 185 of the die's 924 windows; --seed draws others
        note: 339553 markers lie in 18 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lovat_mbe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The engine's report folder of this run was emptied by the release run that followed it, which was first started without its own ``--out``; the engine's figures above come from the run's log, and its drop, clock latency and mutant shares, which the log does not print, from the release run R22 on the same layout. The excerpts of both runs are in ``runs/signoff_mbe_slice.txt`` and ``runs/signoff_lovat_mbe.txt``.

Own checks
----------

=================================  ============================================================  ========
Check                              Result                                                        Limit
=================================  ============================================================  ========
flat timing, func at SS            setup +16.8 ps, hold +9.0 ps                                  0
flat timing, func at FF            hold +6.8 ps                                                  0
flat timing, shift at SS and FF    setup +692.3 ps, hold +9.0 ps (SS) and +6.8 ps (FF)           0
insertion at SS, flat              378.0 to 442.9 ps                                             640 ps
skew at SS, engine and slice       64.9 ps, 36.0 ps                                              120, 60
stream port latency, SS            332.8 to 393.8 ps, window 325 to 483 ps                       window
stream port latency, FF            198.8 to 247.0 ps, window 184 to 280 ps                       window
clock path slew in the slice       53.5 ps at SS in both modes                                   60 ps
slice insertion share at SS        274.4 to 310.4 ps (FAIL)                                      300 ps
SLVT share                         0.00%                                                         32%
flops behind clock gates           99.81%                                                        90%
idle power                         1.46% of full-load standard-cell power                        15%
blur-off power                     39.62% of full-load standard-cell power                       45%
drop at 1.25 times full load       VDD 1.83%, VSS 2.09%                                          3%
four-state reset check             every output known from cycle 8, RTL and netlist              
scan shift                         36 chains, 830 to 2,479 flops, each shifted                   
floorplan and scan targets         all passed at both levels                                     
=================================  ============================================================  ========

What limits the flat timing: the worst setup paths end in the slices' lane accumulators (``g_lane[3].u_lane.sum_q[3][15]``, +16.8 ps in each slice), which the slice's repair now holds 10 ps above zero; the next are the stream port paths into the top's clock gates, which the top holds 20 ps above zero in its own timing. The worst hold paths are scan shift paths into the register file's flops (``u_regs.p_a[253]``, SI pin, +6.8 ps at FF), which the top repairs to 10 ps in its own timing and flat timing reads a few ps tighter. The flat setup margin is above R18's +6.7 ps.

The top's ``clk`` tree reaches 73.0 ps of slew at SS at ``clockgate$_948/CLK``; the top's constraints set no clock path slew limit, so the check reports it only. The drop maps ``runs/lovat_mbe_ir_vdd.png`` and ``runs/lovat_mbe_ir_vss.png`` and the layout pictures ``runs/lovat_mbe_final.png`` and ``runs/mbe_slice_final.png`` were drawn from this run's build (``make pictures``). Power and drop figures rest on the fake SRAM views and are estimates. At TT the engine draws 238.7 mW at full load (134.7 mW of standard cells, 104.0 mW of SRAMs in their enabled cycles), 2.0 mW idle and 53.3 mW of standard cells with blur off; no SRAM is enabled in the 2,000 idle cycles.

Not run: the typical corner in the project's own timing checks, and the engine's DRC on the windows that the command did not draw.
