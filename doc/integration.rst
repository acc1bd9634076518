Lovat-MBE integration notes
===========================

The DVE processor carries four Lovat-MBE engines, one for each effects channel. An engine sits between the channel's transform unit, which drives its source stream, and the compositor, which takes its output stream. Both streams cross between the blocks without retiming. Software reaches the engine through an AXI4-Lite slave. The engine is a hard macro of 269.946 x 326.16 um (the outline before RTL freeze) with its own power grid fed from bumps. Its behaviour is specified in Lovat-MBE interface and its architecture in Lovat-MBE specification.

Clocks
------

The engine takes the core clock on ``clk`` and the register clock on ``axil_clk``, with the periods given in Lovat-MBE specification, section Clocks. ``axil_clk`` must be divided by two from the same source as ``clk``, with every rising edge aligned to a rising edge of ``clk`` at the engine's ports. The engine times every transfer between the two clocks and has no synchronizers between them, so any offset between the two edges at the ports comes directly off the margin of those transfers. The engine builds both trees from its ports and balances them against each other.

In the shift mode, ``scan_clk`` (10 ns) drives both clock ports with aligned edges.

Resets
------

``rst_n`` resets the core and ``axil_rst_n`` the register file. Both are asserted low and may be asserted and released at any time, since the engine synchronizes them on its own clocks. ``rst_n`` must stay low for at least 8 ``clk`` cycles and ``axil_rst_n`` for at least 4 ``axil_clk`` cycles. Only the two together, low over a common interval of at least 8 ``clk`` cycles, return the active coefficient set to its defaults. What each reset does alone, in mid-traffic, and what the ports do during and after it, is given in Lovat-MBE interface, section Resets. The AXI4-Lite master must be reset with ``axil_rst_n``. Both resets must be held inactive in the shift mode.

Port timing
-----------

Every output is driven from a flop and every input lands in a flop. The budgets below are the delays outside the engine, for inputs and outputs alike, relative to the clock of the interface. Minimum input and output delays are 0, and every input is taken as driven by a ``BUFx4_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1
   :widths: 16 40 12 10 11 11

   * - Interface
     - Ports
     - Clock
     - Edge
     - Outside
     - Inside
   * - source stream
     - ``s_axis_tdata[39:0]``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - ``core_clk``
     - west
     - 0.320 ns
     - 0.389 ns
   * - output stream
     - ``m_axis_tdata[39:0]``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - ``core_clk``
     - east
     - 0.280 ns
     - 0.429 ns
   * - registers
     - ``s_axil_*``, ``irq``
     - ``axil_clk``
     - south
     - 0.640 ns
     - 0.778 ns
   * - test
     - ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - ``scan_clk``
     - south
     - 3.0 ns
     - 7.0 ns
   * - clocks, resets
     - ``clk``, ``axil_clk``, ``rst_n``, ``axil_rst_n``
     -
     - south
     -
     -

Insertion delay
~~~~~~~~~~~~~~~

The engine's clock insertion delay is at most 0.640 ns to every core-clock flop and SRAM. The stream budgets above hold only if the port registers on both sides of each stream have matching insertion delay. On the output stream, a compositor whose capture registers are later than the engine's launch registers loses hold margin by the difference. On the source stream, every picosecond by which the transform unit's launch registers are later than the engine's capture registers comes off the 0.389 ns inside budget. The transform unit and the compositor must therefore be built to the same insertion delay at their stream port registers, and the chip team is asked to give their latencies at SS and FF. A window check of the engine's stream port registers against those latencies is not yet part of its sign-off, and Lovat-MBE design review, section Second review, lists it as open.

Scan
----

The engine has full scan with 36 chains: ``scan_in[8k+7:8k]`` and ``scan_out[8k+7:8k]`` for the eight chains of slice k, and ``scan_in[35:32]`` and ``scan_out[35:32]`` for the four chains of the top. No chain holds more than 2,500 flops. ``scan_en`` selects shift and is also the test enable of every clock gate. The four flops of the two reset synchronizers are outside the chains.

Power
-----

The engine has one supply, VDD, and its ground, VSS. M8 and M9 carry its grid from a bump array of 50 um pitch over the whole outline, with VDD and VSS alternating in a checkerboard, and the chip must place its bumps on that array. The engine's static IR budget of 3% per rail at 1.25 times full-load power is measured from the bumps, so the package and the bumps are outside it. Full load comes to about 3 W/mm2, about 0.4 W an engine, half of it in the SRAMs. These are estimates, because the SRAMs are taken at 3 mW for each 128x64 and 8 mW for each 256x256.

Hand-off views
--------------

The Makefile builds these views from a clean checkout, and the run records state which of them have been built and signed off so far.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - layout of ``lovat_mbe`` with the four slices merged
   * - LEF
     - abstract of ``lovat_mbe``: outline, pins, routing obstructions up to M7, supply on M8 and M9
   * - Liberty
     - timing views of ``lovat_mbe`` at SS and FF
   * - netlist
     - Verilog of both levels after routing
   * - SPEF
     - extracted parasitics of both levels
   * - SDC
     - constraints for the func and shift modes

Programming
-----------

After both resets, software waits until STATUS.CLEARING reads 0 and may read ID, whose low byte gives ``LANES``. A layer is then started as follows:

1. Write the pending set: P_A0 to P_A8, P_B0 to P_B8, P_WFLOOR and P_CTRL.BLUR. Write IRQ_EN if interrupts are wanted.
2. Write CTRL.ENABLE = 1.
3. Write COMMIT.GO = 1. After a register-file reset GO is already 1.
4. Stream the tiles, with ``sof`` = 1 on the first tile header of each field. The pending set becomes active at the first such header after GO.
5. Read TILES for the tiles finished and ERR for faults, and clear ERR by writing ones to it.

For a new field, software rewrites only the pending registers that change, since a commit copies the whole pending set, and writes GO before the field's first tile header reaches the mapper. COMMIT.GO reads 0 once the set has been taken. GO written while STATUS.MAP_IDLE reads 1 is sure to be taken at the next start-of-field header that enters the stream.
