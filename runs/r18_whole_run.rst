R18 The whole run of both levels
================================

``make signoff`` was run on a clean checkout of commit 0a982e3 into an empty build folder, and took 72 minutes. It synthesized and laid out both levels, ran the sign-off command on the slice and then on the engine (six jobs each), and ran the project's own checks. The layouts are those of the reset fix (R14), and equal to those of CI at the same commit (the same DEF of each level). The slice passed, the engine ended open on one DRC rule that ``signoff/pending`` lists as a fault of the command, and every own check passed.

A first whole run of the same layouts, on commit 23b84d1, found three faults of the project's own making, each fixed before this run:

- ``check-latency`` refused the allowance of 84 ps before the neighbours at SS, since the rebuilt layout's input setup path into ``u_axis_in.write_slot`` has 53.3 ps at zero offset. The published latencies were set again from the layout (R13).
- The sign-off command's ``record`` check failed on the engine's wire length (484,012 um against 471,338 recorded, 2.7%) and on its power, which no earlier whole run had recorded. The two figures were renewed with ``--only routing,power --record``.
- ``check-macro-pins`` could not read its deck reports when the build folder is given as a relative path, which is the default (R12).

That run's draw of the top's mutants also left two survivors that had no explanation, and both got tests that kill them (R07). In this run the top's survivors are the three explained ones.

Sign-off command
----------------

=============================  ===================  ===================
Figure                         ``mbe_slice``        ``lovat_mbe``
=============================  ===================  ===================
verdict                        SIGNOFF PASS         SIGNOFF OPEN (drc)
checks passed                  29                   29
setup slack, worst mode        +10.2 ps             +21.6 ps
hold slack, worst mode         +8.8 ps              +6.4 ps
clock latency, skew            258 ps, 20.1 ps      361 ps, 49.5 ps
power (typical corner)         70.5 mW              320.3 mW
static drop                    0.29% (limit 0.4%)   1.88% (limit 2.0%)
synthesized cells              22,684               52,815
wire length                    204,731 um           484,012 um
router violations              0                    0
DRC markers judged             0                    26 (M4.W.3, listed)
mutants killed                 100%, 100%           93.3%, 95.0%
line and branch coverage       100%, 100%           100%, 100%
=============================  ===================  ===================

The sign-off command counts every SRAM at its stated power in every cycle, so its power figures exceed the project's, which count each SRAM in its enabled cycles (R16). The engine's DRC ran on 185 of its 924 windows:

::

  OPEN  drc          3 of 4 items passed, 2674 s
        fail rule/M4.W.3: 26 of 'M4 vertical width may not be an even integer multiple of its minimum width'
        at (271.52, 242.14) in lovat_mbe, (271.11, 242.14) in lovat_mbe, (271.52, 242.90) in lovat_mbe and 23 more
        note: nothing fails under the pending row lovat_mbe:drc:rule/M4.S.2 in signoff 1.6d

All 26 markers lie at register file pin edges inside the slices (R12). M4.S.2, which R11 found at other pin edges, has no marker on this layout, so its row was taken out of ``signoff/pending``. The excerpts of both runs are in ``runs/signoff_mbe_slice.txt`` and ``runs/signoff_lovat_mbe.txt``.

Own checks
----------

=================================  ============================================================  ========
Check                              Result                                                        Limit
=================================  ============================================================  ========
flat timing, func at SS            setup +6.7 ps, hold +29.4 ps                                  0
flat timing, func at FF            hold +8.7 ps                                                  0
flat timing, shift at SS and FF    setup +694.3 ps, hold +29.4 ps (SS) and +8.7 ps (FF)          0
insertion at SS                    369.5 to 418.2 ps                                             640 ps
skew at SS, engine and slice       48.6 ps, 21.3 ps                                              120, 60
stream port latency, SS            317.7 to 369.5 ps, window 300 to 436 ps                       window
stream port latency, FF            192.5 to 232.1 ps, window 154 to 264 ps                       window
clock path slew in the slice       48.4 ps at SS in both modes                                   60 ps
SLVT share                         0.00%                                                         32%
flops behind clock gates           99.81%                                                        90%
idle power                         1.03% of full-load standard-cell power                        15%
blur-off power                     39.36% of full-load standard-cell power                       45%
drop at 1.25 times full load       VDD 1.86%, VSS 2.10%                                          3%
four-state reset check             every output known from cycle 8, RTL and netlists             
scan shift                         36 chains, 830 to 2,479 flops, each shifted                   
floorplan and scan targets         all passed at both levels                                     
register file pin columns          no marker but the LEF's own and the flow's common ones        
=================================  ============================================================  ========

The drop maps in ``runs/lovat_mbe_ir_vdd.png`` and ``runs/lovat_mbe_ir_vss.png`` and the layout pictures ``runs/lovat_mbe_final.png`` and ``runs/mbe_slice_final.png`` were drawn from this run's build. Power and drop figures rest on the fake SRAM views and are estimates.

Not run: the typical corner in the project's own timing checks, and the engine's DRC on the windows that the command did not draw.
