R28 Bench review of release 1.2
===============================

A review of the bench after release 1.2 found three gaps. The idle check counted macro enables but no clock gate, so the three gate enable mutants that R07 left as power-only survivors were never shown to be caught. No run looked at the engine at rest after real traffic. And the random-start reset run left out a register-file reset followed by a core reset. The RTL is unchanged, and every new check passes on it.

Clock gates at idle
-------------------

The clock gate model (``ICGx2_ASAP7_75t_R``, the cell that every ``mbe_icg`` instantiates) now keeps, in the models' package, the set of gates whose enable is high or unknown. The model tracks the enable pin and not the gated clock, because a gate below a closed gate receives no clock edge and would hide an enable that is stuck on. The bench samples that set at every rising edge of ``clk`` in the idle window and fails the run when any gate appears, naming each gate and the number of cycles. The window holds all 25 gates of the engine: the engine gate, and the slice, readout and four lane gates of each slice.

An idle cycle is one with both resets released, the clear sweep over, CTRL.GATE_OFF and ``scan_en`` at 0, nothing held in the engine (STATUS.BUSY 0, MAP_IDLE 1) and no source beat offered. This follows the Lovat-MBE specification, section Clock gating, whose table opens each gate only for reset, GATE_OFF, scan shift or work in flight, and which states that the engine gate is closed when no layer is running. No enable in that table depends on a register-file access, so such an access may fall in an idle cycle. The bench windows make none, because they also hold every output steady.

Each of the three survivors was kept as a patch in ``tests/mutants`` and applied to a copy of the RTL by ``make check-gate-mutants``, which runs ``idle`` and ``idle_layer`` on each copy and on an unpatched one.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Mutant (patch)
     - Caught by
     - Failure line
   * - engine gate enable, clearing term stuck at 1 (``engine_clearing``)
     - ``idle``, ``idle_layer``
     - ``BENCH FAIL idle: clock gates enabled in the idle window of 2000 cycles, 1 of 25: mbe_tb.dut.u_engine_icg.u_cell on 2000``
   * - engine gate enable, reset and GATE_OFF term inverted (``engine_reset_gate_off``)
     - ``idle``, ``idle_layer``
     - ``BENCH FAIL idle: clock gates enabled in the idle window of 2000 cycles, 1 of 25: mbe_tb.dut.u_engine_icg.u_cell on 2000``
   * - lane 1 gate enable, busy term stuck at 1 (``lane1_busy``)
     - ``idle``, ``idle_layer``
     - ``BENCH FAIL idle: clock gates enabled in the idle window of 2000 cycles, 4 of 25: mbe_tb.dut.u_slice0.g_lane[1].u_lane_icg.u_cell on 2000, ...`` (lane 1 of all four slices)

Note that the lane mutant costs no power at idle. Its slice gate stays closed, so lane 1 receives no clock, and the idle power script cannot see it, contrary to R07. It costs power only while its slice works and lane 1 does not. Only the enable count catches it.

The count needs the team's model of the gate. The sign-off command builds the bench with a cell model of its own, and the power check simulates netlists with the kit's models, so those runs print that gate enables were not counted and judge the rest of the window as before. The sign-off command's mutation check therefore cannot catch the three gate mutants with this check. A probe bound into the gate cell from the bench was tried first, and the sign-off design check refused it as reaching inside the design.

Idle after a layer
------------------

The new run ``idle_layer`` resets the engine, sets IRQ_EN, and streams the ``random`` case (4 tiles, 2,695 beats, blur on, with a second commit in mid-stream) until its last output tile has been accepted. CTRL.ENABLE, IRQ_EN and the committed set stay as software leaves them, which the run reads back (COMMIT.GO 0, ERR 0, ``irq`` 0). The window of 2,000 ``clk`` cycles then follows with the same checks as ``idle``. It prints ``FIGURE idle_start_ns 7303.409`` and ``FIGURE idle_end_ns 8721.409`` at the 0.709 ns period, against 333.939 and 1751.939 for ``idle``. The run takes 12,323 cycles.

Register-file reset before the core reset
-----------------------------------------

``reset_start`` takes a third order, ``+order=rf_first``, which ``make sim-reset-start`` runs at seeds 7 and 8. The engine starts from random flop values with ``rst_n`` released and ``axil_rst_n`` low. After the register-file reset, the core keeps running from its random state until its own reset, so it can still take a start-of-field header (clearing GO) or raise a flag. The run therefore reads STATUS, ERR and COMMIT once the engine shows idle, or just before the core reset where it never does, and then asserts ``rst_n`` for 8 cycles. The outcome is that of the interface document, section Resets, applied in turn. CTRL, IRQ_EN and the pending set hold the register-file reset values, TILES reads 0, and STATUS reads CLEARING 1 in the first cycle after the core reset and BUSY 0 and MAP_IDLE 1 after the sweep. COMMIT.GO, ERR and BLUR_ACTIVE must read as before the core reset. Where the engine was still busy at that read, a later commit is let pass only if the FIFO or mapper held something, since only the mapper commits, and a later flag only from a part that was still busy (SAT alone where the FIFO and mapper were empty). The first tile, a start-of-field tile of the ``reset`` case, must come out with the default set, which it commits when GO is still set, and which a commit taken by the core after the register-file reset has already loaded otherwise.

At seed 7 the engine stayed busy with the FIFO and mapper empty (STATUS ``0000000b`` before the core reset), and at seed 8 it went idle (``0000000a``). Of the first twelve seeds, seed 5 showed a commit taken by the randomly started mapper (COMMIT 0 before the core reset). A mutant in which the core reset acknowledges a pending commit, tried on a scratch copy that is not kept, failed ``rf_first`` at seeds 7 and 8 with ``COMMIT reads 00000000 after the core reset, 00000001 before it``, and passed ``together`` at seed 1 and ``core_first`` at seed 2 (``resets`` also catches it).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 1.2
     - Now
   * - ``make sim``
     - 12 runs pass
     - 13 runs pass (``idle_layer`` added)
   * - clock gates watched in the idle windows
     - none
     - 25
   * - gate enable mutants of R07 caught by the bench
     - 0 of 3
     - 3 of 3 (``make check-gate-mutants``)
   * - ``make sim-reset-start``
     - 2 orders, seeds 1 to 6 pass
     - 3 orders, seeds 1 to 8 pass

``make lint`` passes and reports two new warnings on the gate model (its tracking block is left out of the built logic, and ``%m`` names the instance), since the model is read as a trusted file. The RTL X-propagation bench passes with the new model.

The sign-off command's design and bench checks pass on a copy of the project (``--only design,bench``). Its twelve bench runs took 3.7 s together in Verilator, against the 40 s that the design allows, and ``idle_layer`` took 0.14 s in the same build. The whole sign-off command was not run. ``idle_layer`` is not in the sign-off bench list, because the design check allows at most 12 runs and the list holds 12 (with it, the check failed with ``bench/runs: 13 runs (at most 12)``). Adding it needs another entry merged or dropped.
