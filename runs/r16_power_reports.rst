R16 Power by level, with the macros
===================================

The project's power check (``make check-power``) simulates the workload, idle and blur-off bench runs on the netlists written from the routed databases, annotates the activity of each run and checks idle and blur off against full-load standard-cell power. Its output now also gives, for each run, the window in cycles and ns, the corner, the share of pins annotated from the simulation, and the standard-cell and macro power of each level and of the engine. Its limits are unchanged.

Standard-cell power is measured by ``report_power`` at the typical corner (TT, 0.70 V, 25 C). The macros are not taken from the kit's Liberty, whose internal power is a placeholder. Each ``fakeregfile_128x64`` counts 3 mW and each ``fakeram7_256x256`` 8 mW in a cycle in which it is enabled. A probe bound to each macro model in ``tests/power_window.sv`` counts the rising edges inside the window at which any of its enables is high (``ren_in`` or ``wen_in`` of a register file, ``ce_in`` of a RAM). A macro's power is its stated power times its enabled cycles over the window's cycles. A register file that reads and writes in the same cycle counts that cycle once.

Every figure below is an estimate, since the macros' views are the kit's placeholders. The macro columns also rest on the stated macro power. The databases measured were the top's ``6_final.odb`` (sha256 2d629040874c) and the slice's ``6_final.odb`` (sha256 6cb867dc640d), each with its own SPEF. Each of the four slices takes its own activity, and the slice figures are their sum. The last column is the share of all macro cycles in which a macro was enabled.

Results
-------

Workload (full load), 6,243 cycles, 4,426.3 ns from the first to one cycle after the last beat taken at the source port:

==============  ==========  ==========  ==========  ================  ==============
Level           Cells mW    Macros mW   Total mW    Pins annotated    Macros enabled
==============  ==========  ==========  ==========  ================  ==============
lovat_mbe       29.084      2.645       31.729      100.00%           16.53%
mbe_slice (4)   106.608     101.387     207.995     99.98%            52.81%
engine          135.692     104.032     239.724     99.98%            51.71%
==============  ==========  ==========  ==========  ================  ==============

Idle, 2,000 cycles, 1,418.0 ns, the bench's idle window with the clock running and no layer:

==============  ==========  ==========  ==========  ================  ==============
Level           Cells mW    Macros mW   Total mW    Pins annotated    Macros enabled
==============  ==========  ==========  ==========  ================  ==============
lovat_mbe       1.685       0.000       1.685       100.00%           0.00%
mbe_slice (4)   0.060       0.000       0.060       99.98%            0.00%
engine          1.745       0.000       1.745       99.98%            0.00%
==============  ==========  ==========  ==========  ================  ==============

Blur off, 4,162 cycles, 2,950.9 ns, one source pixel a cycle:

==============  ==========  ==========  ==========  ================  ==============
Level           Cells mW    Macros mW   Total mW    Pins annotated    Macros enabled
==============  ==========  ==========  ==========  ================  ==============
lovat_mbe       23.682      2.664       26.346      100.00%           16.65%
mbe_slice (4)   30.143      17.585      47.728      99.98%            9.16%
engine          53.825      20.249      74.074      99.98%            9.39%
==============  ==========  ==========  ==========  ================  ==============

The limits apply to standard-cell power. The share with the macros is given beside it:

==========  ==================  ====================  =======
Run         Standard cells      Cells and macros      Limit
==========  ==================  ====================  =======
idle        1.29%               0.73%                 15%
blur off    39.67%              30.90%                45%
==========  ==================  ====================  =======

The check's own lines::

  power: macro enables in the idle window: 0 cycles of 132000
  pass power idle: 1.29% of full-load standard-cell power, limit 15%
  pass power bluroff: 39.67% of full-load standard-cell power, limit 45%
  power: finished in 106 s

Macros in idle cycles
---------------------

No register file or RAM is enabled in an idle cycle. The testbench's idle test (``test_idle`` in ``tb/mbe_tb.sv``) reads the macro models' count of enabled edges (``mbe_sim_pkg::sram_enable_cycles``) before and after its 2,000-cycle window and fails the run if the count has changed. The power check runs that test on the routed netlists, requires ``BENCH PASS``, and takes exactly that window (``idle_start_ns`` to ``idle_end_ns``) for its idle figures. The probes agree: 0 enabled cycles of 132,000 (66 macros for 2,000 cycles).

Not checked
-----------

About 81% of net time at both levels is in X in the idle window, and the check takes X time as steady, so the idle figures may be low. The probes sample a register file's enables at its read clock, which is a leaf of the same gated clock as its write clock. The slice's database is later than its views and than the top's layout, so the top may have been routed around an earlier abstract of it.
