R29 Idle power by net class
===========================

The power check (``make check-power``) now sorts the nets of each level into classes read from its routed database and reports, for every window, how much of each class was in X. It fails if any clock net or clock-gate enable has X time in an idle window, and with it ``make signoff`` fails. The check also measures a second idle window, ``idle_layer``, which begins after a finished layer. The 15% budget is judged on the higher of the two idle figures.

Method
------

Clock nets are traced forward from the clock ports (``clk`` and ``axil_clk``). The trace passes through buffers, inverters and the clock input of every clock gate. Every pin that its Liberty view marks as a clock must lie on a traced net, or the check stops. These pins are the register, clock gate, register file and RAM clock pins, and at the top the slice's ``clk``. Clock-gate enables are the nets on the ``ENA`` and ``SE`` pins of every clock gate. Register outputs are the nets driven by a flop, and every other net falls into the last class. A net's X time is its share of the window spent in X, taken from the window's SAIF. A class's figure is the mean over its nets. A clock net or enable that the simulation does not name, either by the net's own name or by its port's, counts as a fault.

==============  ==========  ===========  ==============  ================  ==========
Level           Clock nets  Clock gates  Enable nets     Register outputs  All nets
==============  ==========  ===========  ==============  ================  ==========
lovat_mbe       1,998       1,666        807             10,645            66,676
mbe_slice       1,238       1,016        405             7,692             29,984
==============  ==========  ===========  ==============  ================  ==========

The bench's ``idle`` window comes just after the clear sweep and set-up, so most registers in it have never been loaded. The ``idle_layer`` run first passes a whole layer (the bench's random case) through the engine and drains it. ENABLE, IRQ_EN and the committed set stay as software leaves them. It then holds 2,000 cycles with the clock running and no source beat. Both runs print their windows as ``idle_start_ns`` and ``idle_end_ns``, and the check counts the macro enables of both.

Results
-------

The four slices are taken together. The last column names the first nets that had any X time.

``idle``, 2,000 cycles, 333.939 to 1,751.939 ns:

===========  ==================  =======  ======  =========  =====================================
Level        Class               Nets     X time  Nets in X  First nets in X
===========  ==================  =======  ======  =========  =====================================
lovat_mbe    clock nets          1,998    0.00%   0
lovat_mbe    clock-gate enables  807      0.00%   0
lovat_mbe    register outputs    10,645   85.68%  9,121      ``_000015_``, ``_000016_``
lovat_mbe    other nets          53,224   86.08%  45,813     ``_000076_``, ``_003338_``
mbe_slice    clock nets          4,952    0.00%   0
mbe_slice    clock-gate enables  1,620    0.00%   0
mbe_slice    register outputs    30,768   96.85%  29,800     ``u_slice0/g_lane[0].u_bank._0001_``
mbe_slice    other nets          82,588   82.04%  67,752     ``u_slice0/g_lane[0].u_bank._0262_``
===========  ==================  =======  ======  =========  =====================================

``idle_layer``, 2,000 cycles, 7,303.409 to 8,721.409 ns:

===========  ==================  =======  ======  =========  =====================================
Level        Class               Nets     X time  Nets in X  First nets in X
===========  ==================  =======  ======  =========  =====================================
lovat_mbe    clock nets          1,998    0.00%   0
lovat_mbe    clock-gate enables  807      0.00%   0
lovat_mbe    register outputs    10,645   0.39%   42         ``_009715_``, ``_009716_``
lovat_mbe    other nets          53,224   0.08%   42         ``_019673_``, ``_019674_``
mbe_slice    clock nets          4,952    0.00%   0
mbe_slice    clock-gate enables  1,620    0.00%   0
mbe_slice    register outputs    30,768   0.00%   0
mbe_slice    other nets          82,588   0.00%   0
===========  ==================  =======  ======  =========  =====================================

No clock net or clock-gate enable had X time in any of the four windows, including workload and blur off. The 84 nets still in X after the layer are the 42 outputs of ``u_merge.spare_beat``, which the layer never loads, and the 42 inverters that follow them. No macro was enabled in either idle window (0 of 132,000 macro cycles in each).

=============  ===============  ====================  =====================  ===================
Window         Engine cells mW  Share of full load    Cells and macros       Net time in X
=============  ===============  ====================  =====================  ===================
idle (R26)     1.503            1.12%                 0.63%                  82.39%
idle           1.503            1.12%                 0.63%                  82.39%
idle_layer     1.544            1.15%                 0.65%                  0.13%
=============  ===============  ====================  =====================  ===================

The budget is judged on ``idle_layer``, the higher figure. Internal and switching power are the same in both windows. At the top they are 0.636 mW and 0.596 mW. In the slices they are zero, since the engine's clock gate stops the slice clocks. The whole difference is leakage, which depends on the state of the nets. It is 39 uW against 60 uW at the top, and 58 uW against 63 uW in each slice. So taking X as steady lowered the R26 idle figure by about 3%, and the idle budget keeps its wide margin.

The check's own lines::

  pass power clock X idle: none of 9377 clock nets and clock-gate enables has X time
  pass power clock X idle_layer: none of 9377 clock nets and clock-gate enables has X time
  pass power idle: 1.15% of full-load standard-cell power in the idle_layer window, the higher of idle 1.12% and idle_layer 1.15%, limit 15%
  pass power bluroff: 39.52% of full-load standard-cell power, limit 45%
  power: finished in 128 s

Runs
----

``make check-power`` was run on the routed databases of release 1.2, with a checks folder of its own (``CHECKS_DIR``), and passed. ``make check-power-selftest`` still sees the check fail on limits of zero. The new ``make check-power-x-selftest`` moves both idle windows to 0 ns (``POWER_IDLE_FROM_NS=0``), before the reset has acted, and keeps their length. The check then fails as it must::

  FAIL power clock X idle: 1883 clock nets of lovat_mbe with X time (_010769_, _010770_, _010771_); 4952 clock nets of mbe_slice with X time (...); 267 clock-gate enables of lovat_mbe with X time (net3219, _020391_, _020392_); 532 clock-gate enables of mbe_slice with X time (...)

Not checked
-----------

The simulation runs without delays, so a glitch on a gated clock is not seen. Shift mode is not simulated. The trace knows the kit's buffers, inverters and clock gates by their names, so a clock that passes any other cell stops the check instead of being classed. The rule is judged in the idle windows only, and the other windows are reported for information. Every figure rests on the kit's placeholder SRAM views and the stated macro power, so all figures are estimates.
