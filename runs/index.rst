Runs
====

Each run that decided something has a record beside this table. Slack is at the slow corner (SS, 0.63 V, 100 C) in ps; hold is at the fast corner once the clock tree exists. Placement figures use ideal clocks and estimated wires. Power and drop figures rest on the fake SRAM views and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - R01
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - slice 7,905 um2, top 13,061 um2
     - ``r01_first_synthesis.rst``
   * - R02
     - ``mbe_slice``
     - placement
     - -15.5
     - -59
     - 
     - 0
     - 
     - die 92.448 x 157.14 um, 65%
     - ``r02_slice_placement.rst``
   * - R03
     - both
     - grid run
     - 
     - 
     - 
     - 
     - 
     - drop 1.87% top, 0.26% slice
     - ``r03_grid_run.rst``
   * - R04
     - ``lovat_mbe``
     - placement
     - -46.5
     - -6,017
     - +17
     - 
     - 
     - die 269.946 x 326.16 um, 8,222 um2 of cells
     - ``r04_top_placement.rst``
   * - R05
     - both
     - bench, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r05_first_bench.rst``
   * - R06
     - ``mbe_slice``
     - GDS, whole sign-off
     - +18.1
     - 0
     - +7.3
     - 0
     - 0
     - 4,430 um2 of cells, 67.0%
     - ``r06_slice_signoff.rst``
   * - R07
     - both
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r07_mutant_survivors.rst``
   * - R08
     - both
     - power estimate
     - 
     - 
     - 
     - 
     - 
     - blur off 59.6% to 35.1% (synthesized netlists)
     - ``r08_blur_off_power.rst``
   * - R09
     - ``mbe_slice``
     - GDS, whole sign-off (PASS)
     - +10.2
     - 0
     - +8.8
     - 0
     - 0
     - die 94.338 x 157.14 um, 67.3%
     - ``r09_top_routing.rst``, ``signoff_mbe_slice.txt``
   * - R09
     - ``lovat_mbe``
     - GDS
     - +16.5
     - 0
     - +28.4 (SS)
     - 0
     - 0
     - 9,342 um2 of cells
     - ``r09_top_routing.rst``
   * - R11
     - ``mbe_slice``
     - whole sign-off (PASS)
     - +10.2
     - 0
     - +8.8
     - 0
     - 0
     - slice power 70.5 mW, drop 0.29%
     - ``r11_macro_power.rst``, ``signoff_mbe_slice.txt``
   * - R11
     - ``lovat_mbe``
     - whole sign-off (FAIL: drc; power and ir rerun pass)
     - +19.5
     - 0
     - +9.6
     - 0
     - 0 (router), 66 (deck)
     - power 321 mW, drop 1.88%
     - ``r11_macro_power.rst``, ``signoff_lovat_mbe.txt``
   * - R12
     - both
     - DRC and LVS of the pin view
     - 
     - 
     - 
     - 
     - slice 178 (M4.S.2, the LEF's own)
     - 
     - ``r12_register_file_pins.rst``
   * - R13
     - ``lovat_mbe``
     - stream ports at the edges of the latency window, SS and FF
     - +16.6
     - 0
     - +4.0
     - 
     - 
     - window 271 to 436 ps (SS), 154 to 259 ps (FF) from ``clk``
     - ``r13_latency_window.rst``
   * - R14
     - ``lovat_mbe``
     - bench, reset sweep
     - 
     - 
     - 
     - 
     - 
     - 1 mismatch, then pass
     - ``r14_reset_crossings.rst``
   * - R15
     - both
     - flat timing, both modes
     - +6.7
     - 0
     - +8.7 (func), +7.8 (shift)
     - 
     - 
     - 
     - ``r15_flat_timing.rst``
   * - R16
     - both
     - power report
     - 
     - 
     - 
     - 
     - 
     - full load 135.7 mW of cells and 104.0 mW of macros; idle 1.29%, blur off 39.67%
     - ``r16_power_reports.rst``
   * - R17
     - both
     - drop map at 1.25 times full load
     - 
     - 
     - 
     - 
     - 
     - drop 1.86% (VDD), 2.10% (VSS)
     - ``r17_ir_map.rst``, ``lovat_mbe_ir_vdd.png``, ``lovat_mbe_ir_vss.png``
   * - R18
     - both
     - whole run from a clean checkout, GDS and sign-off
     - +10.2 (slice), +21.6 (top); flat +6.7
     - 0
     - +8.8 (slice), +6.4 (top)
     - 0
     - slice 0, top 26 (M4.W.3, listed)
     - slice die 14,824 um2, top die 89,278 um2
     - ``r18_whole_run.rst``, ``signoff_mbe_slice.txt``, ``signoff_lovat_mbe.txt``
   * - R19
     - both
     - release runs (``--release``)
     - +10.2 (slice), +21.6 (top)
     - 0
     - +8.8 (slice), +6.4 (top)
     - 0
     - slice 0, top 26 (M4.W.3, listed)
     - slice PASS, top FAIL on the listed DRC item
     - ``r19_release.rst``
   * - R20
     - both
     - grid vias on the register files, trial builds, engine DRC
     - +21.3 (slice); flat +16.8
     - 0
     - +9.7 (slice); flat +6.8
     - 0
     - slice 0, top 0 (``--only drc``)
     - 5,270 enclosures trimmed, 210 cut back
     - ``r20_register_file_vias.rst``
   * - R21
     - both
     - whole run from a clean checkout, GDS and sign-off
     - +21.3 (slice), +29.6 (top); flat +16.8
     - 0
     - +9.7 (slice), +7.5 (top)
     - 0
     - slice 0, top 0
     - SIGNOFF PASS at both levels
     - ``r21_whole_run.rst``, ``signoff_mbe_slice.txt``, ``signoff_lovat_mbe.txt``
   * - R22
     - both
     - release runs (``--release``)
     - +21.3 (slice), +29.6 (top)
     - 0
     - +9.7 (slice), +7.5 (top)
     - 0
     - slice 0, top 0
     - release 1.1: SIGNOFF PASS at both levels
     - ``r22_release.rst``
   * - R23
     - both
     - the slice's clock tree in SLVT, trial builds
     - +27.8 (slice); flat +18.4
     - 0
     - +5.4 (slice); flat +8.8
     - 0
     - 
     - slice insertion 224.0 to 251.8 ps at SS
     - ``r23_slice_tree_slvt.rst``
   * - R24
     - both
     - whole run from a clean checkout, GDS and sign-off
     - +27.8 (slice), +33.3 (top); flat +18.4
     - 0
     - +5.4 (slice), +9.2 (top)
     - 0
     - slice 0, top 0
     - SIGNOFF PASS at both levels, every own check passed
     - ``r24_whole_run.rst``, ``signoff_mbe_slice.txt``, ``signoff_lovat_mbe.txt``
   * - R25
     - ``lovat_mbe``
     - FIFO macros on the register tree, trial build
     - +35.9 (top); flat +18.4
     - 0
     - +9.8 (top); flat +8.8
     - 0
     - 
     - engine skew over every sink 58.8 ps at SS
     - ``r25_fifo_clock.rst``
   * - R26
     - both
     - whole run from a clean checkout, GDS and sign-off
     - +27.8 (slice), +35.9 (top); flat +18.4
     - 0
     - +5.4 (slice), +9.8 (top); flat +8.8
     - 0
     - slice 0, top 0
     - SIGNOFF PASS at both levels, every own check passed
     - ``r26_whole_run.rst``, ``signoff_mbe_slice.txt``, ``signoff_lovat_mbe.txt``, ``power_ir_r26.txt``
   * - R27
     - both
     - release runs (``--release``)
     - +27.8 (slice), +35.9 (top)
     - 0
     - +5.4 (slice), +9.8 (top)
     - 0
     - slice 0, top 0
     - release 1.2: SIGNOFF PASS at both levels
     - ``r27_release.rst``
   * - R28
     - ``lovat_mbe``
     - bench: clock gates watched at idle, idle after a layer, register-file reset before the core reset
     - 
     - 
     - 
     - 
     - 
     - 3 of 3 gate mutants caught, reset_start seeds 1 to 8 pass
     - ``r28_bench_review.rst``
   * - R29
     - both
     - power check by net class, second idle window
     - 
     - 
     - 
     - 
     - 
     - no clock net or gate enable in X; idle 1.12%, after a layer 1.15% (judged)
     - ``r29_idle_power.rst``
   * - R30
     - ``lovat_mbe``
     - ECO 1 on the released routed top: detailed routing, fill, GDS
     - +35.8 (sign-off); flat +18.4
     - 0
     - +6.4 (sign-off); flat +4.1
     - 
     - 0
     - 104 cells added, 54 removed, 379 nets rerouted
     - ``r30_eco_tile_done.rst``
   * - R31
     - both, and the changed top
     - whole run from a clean checkout, GDS and sign-off, ECO 1
     - +27.8 (slice), +35.9 (top), +35.8 (changed top); flat +18.4
     - 0
     - +5.4 (slice), +9.8 (top), +6.4 (changed top); flat +4.1
     - 0
     - 0 at each level
     - SIGNOFF PASS for the slice and the top; the changed top 30 of 31 checks (record had no figures); every own check passed
     - ``r31_whole_run.rst``
   * - R32
     - ``mbe_slice``, changed top
     - release runs; the changed top's figures recorded
     - 
     - 
     - 
     - 
     - 
     - slice SIGNOFF PASS; the changed top's release run stopped after 19 checks passed
     - ``r32_release_runs.rst``
   * - R33
     - both, and the changed top
     - whole run from a clean checkout of 9bda7c3, GDS and sign-off, ECO 1
     - +27.8 (slice), +35.9 (top), +35.8 (changed top); flat +18.4
     - 0
     - +5.4 (slice), +9.8 (top), +6.4 (changed top); flat +4.1
     - 0
     - 0 at each level
     - SIGNOFF PASS for the slice, the top and the changed top; every own check passed
     - ``r33_whole_run.rst``, ``signoff_mbe_slice.txt``, ``signoff_lovat_mbe.txt``, ``signoff_lovat_mbe_eco.txt``
   * - R34
     - changed top, ``mbe_slice``
     - release runs
     - 
     - 
     - 
     - 
     - 
     - SIGNOFF PASS with the release bars at both
     - ``r34_release.rst``
   * - R35
     - both, 1.55 GHz grade
     - closure at 645 ps, seven layouts of both levels to GDS, own checks
     - +14.7 (slice), +32.4 (top); flat +14.7
     - 0
     - flat +9.2 at FF
     - 0
     - 0 at each level
     - SLVT 13.83%; every own check passed on a7
     - ``r35_grade_closure.rst``
   * - R36
     - both, 1.55 GHz grade
     - whole run from a clean checkout of ef759fc, figures recorded
     - +16.8 (slice), +33.2 (top)
     - 0
     - +8.9 (slice), +16.2 (top)
     - 0
     - 0 at each level
     - slice SIGNOFF PASS; top SIGNOFF FAIL, one port without a buffer; own checks and drop-in pass
     - ``r36_grade_whole_run.rst``
   * - R37
     - both, 1.55 GHz grade
     - every port buffer kept; clean checkout of 8e4ed00: layouts, slice sign-off, top partial sign-off, own checks, drop-in
     - +16.8 (slice), +11.3 (top, partial run); flat +11.8
     - 0
     - +8.9 (slice), +10.7 (top, partial run); flat +7.5 at FF
     - 0
     - 0 at each level
     - slice SIGNOFF PASS; top's whole run and both release runs not made; own checks and drop-in pass; SLVT 13.45%
     - ``r37_grade_release.rst``
   * - R38
     - both, 1.55 GHz grade; CI
     - the top's whole sign-off run with its record and the slice's release run, on R37's layouts (checkout moved to 509321f); CI with the function checks beside the layout flows (667b7c1, 94ff5d9)
     - +11.3 (top)
     - 0
     - +10.7 (top, FF)
     - 0
     - 0 at each level
     - top SIGNOFF PASS, figures recorded; slice release run SIGNOFF PASS; drop 1.61% against 2.0%; CI passed in 40 minutes
     - ``r38_grade_top_signoff.rst``
   * - R39
     - both, release 1.5
     - four repairs of the top and the sustained full-load run; the top laid out anew to GDS, whole sign-off runs of both levels with their record, own checks, CI, and make signoff from a clean checkout of c639eb7
     - +27.8 (slice), +30.0 (top); flat +18.4
     - 0
     - +5.4 (slice), +12.3 (top); flat +4.5 at FF
     - 0
     - 0 at each level
     - slice and top SIGNOFF PASS; 15.437 updates a cycle; top drop 1.59% against 2.0%; 52,830 cells at the top
     - ``r39_release15.rst``
