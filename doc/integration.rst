Lovat-MBE integration notes
===========================

The DVE processor carries four Lovat-MBE engines, one for each effects channel. An engine sits between the channel's transform unit, which drives its source stream, and the compositor, which takes its output stream. Both streams cross between the blocks without retiming. Software reaches the engine through an AXI4-Lite slave. The engine is a hard macro of 273.726 x 326.16 um with its own power grid fed from bumps. Its behaviour is specified in Lovat-MBE interface and its architecture in Lovat-MBE specification.

These notes describe release 1.5. Its top is laid out anew from release 1.3's function with four repairs, in release 1.3's outline and pins, and its slice is release 1.2's (section Changes from release 1.3).

Clocks
------

The engine takes the core clock on ``clk`` and the register clock on ``axil_clk``, with the periods given in Lovat-MBE specification, section Clocks. ``axil_clk`` must be divided by two from the same source as ``clk``, with every rising edge aligned to a rising edge of ``clk`` at the engine's ports. The engine times every transfer between the two clocks and has no synchronizers between them, so any offset between the two edges at the ports comes directly off the margin of those transfers. The engine builds both trees from its ports and balances them against each other.

The constraints of both levels limit the slew on every clock path to 60 ps. On the top the worst clock pin sees 50.1 ps at SS (run R39).

In the shift mode, ``scan_clk`` (10 ns) drives both clock ports with aligned edges.

Resets
------

``rst_n`` resets the core and ``axil_rst_n`` the register file. Both are asserted low and may be asserted and released at any time, because each passes a synchronizer on its own clock and is then distributed through registers. The four synchronizer flops are the only flops with an asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Port
     - Minimum low time
     - Effect when asserted alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Every tile in the engine is dropped without output, TILES returns to 0 and the slices clear their register files, with ``s_axis_tready`` low until they have finished. The registers, both coefficient sets and the flags in ERR and DONE are kept.
   * - ``axil_rst_n``
     - 4 ``axil_clk`` cycles
     - CTRL, IRQ_EN, ERR, DONE and the pending set return to their defaults and COMMIT.GO is raised. ENABLE falls, so the source stream waits at the port, and the work already accepted completes on the active set.

The two minimum times are both 5.67 ns. Lovat-MBE interface, section Resets, gives the value of every register and the behaviour of every port during and after either reset and both, including when the active coefficient set returns to its defaults and the outcome of two resets asserted close together. The AXI4-Lite master must be reset with ``axil_rst_n``. Both resets must be held inactive in the shift mode.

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

Stream clock latency
--------------------

The stream budgets hold only when the port registers on both sides of a stream take the clock at the same time. The transform unit and the compositor have their stream port registers at the chip's insertion limit of 0.640 ns at SS, and the engine's tree is shorter. The engine's tree is kept as built. The chip's clock distribution instead delays the engine's clock pins by the difference, so that the engine's stream port registers take the clock together with the neighbours'. ``axil_clk`` must be padded by the same amount as ``clk``, because their rising edges must stay aligned at the engine's ports.

The stream port registers are the 164 flops and register-level clock gates that capture a stream input or launch a stream output. The latency of each is taken from the ``clk`` pin to its clock pin, midway between the early and the late arrival with 5% OCV, on the routed layout timed flat over both levels. The engine publishes one figure for them close to their mean, here and in its SS and FF Liberty views, and the padding is the neighbours' latency less that figure.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 14 22 20

   * - Corner
     - Published latency
     - Earliest
     - Latest
     - Neighbours' latency
     - Padding
   * - SS
     - 312 ps
     - 297.8 ps
     - 349.2 ps
     - 640 ps
     - 328 ps
   * - FF
     - 203 ps
     - 181.2 ps
     - 221.8 ps
     - 416 ps
     - 213 ps

The neighbours' latency at FF is taken as 640 ps scaled by the engine's own ratio of published latency at FF to SS (203/312), which is that of the top's LVT tree, on the assumption that the neighbours' trees and the padding are built of the same kit's LVT clock buffers. With the padding above, the window accepts neighbours' latencies from 594 to 687 ps at SS and from 393 to 439 ps at FF (section Latency window). A tree that scales like the slice's SLVT tree (0.64 times its SS latency at FF, 410 ps) also lies inside. The chip team must confirm both figures for the neighbours.

Latency window
~~~~~~~~~~~~~~

A register that takes the clock later than the neighbours by some offset loses that much slack on input hold and output setup and gains it on input setup and output hold. Each check is therefore bounded by its slack at zero offset, which is the slack of its path when the neighbours' registers take the clock together with the engine's register. That slack counts the budget outside, the path inside, the setup or hold time, the uncertainty and the register's own clock variation between its early and late arrival with OCV. An input path runs from the port to the register's data pin, and an output path from the register's clock pin to the port. The table gives the worst path of each check on the final layout, in ps.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 44

   * - Check
     - Corner
     - Slack at zero offset
     - Register
   * - input setup
     - SS
     - 61.6
     - ``u_axis_in.entry[1][35]``
   * - input setup
     - FF
     - 198.8
     - ``u_axis_in.write_slot``
   * - input hold
     - SS
     - 83.9
     - ``u_axis_in.entry[0][16]``
   * - input hold
     - FF
     - 42.2
     - ``u_axis_in.entry[0][16]``
   * - output setup
     - SS
     - 114.3
     - ``u_axis_in.s_axis_tready``
   * - output setup
     - FF
     - 232.6
     - ``u_axis_in.s_axis_tready``
   * - output hold
     - SS
     - 110.7
     - ``u_merge.m_axis_tdata[2]``
   * - output hold
     - FF
     - 45.4
     - ``u_merge.m_axis_tdata[2]``

A stream port register may take the clock before the neighbours by the smaller of the input setup and output hold slacks, and after them by the smaller of the input hold and output setup slacks, each rounded down to a whole ps. The window follows from these allowances around the neighbours' latency, or around the published latency when it is read from the ``clk`` pin. The chip's padding holds as long as the neighbours' latency less the padding lies between the latest register's latency less the allowance after and the earliest register's latency plus the allowance before.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 22 22 26

   * - Corner
     - Before
     - After
     - Window after padding
     - Window from ``clk``
     - Neighbours' latency less padding
   * - SS
     - 61 ps
     - 83 ps
     - 579 to 723 ps
     - 251 to 395 ps
     - 266.2 to 358.8 ps
   * - FF
     - 45 ps
     - 42 ps
     - 371 to 458 ps
     - 158 to 245 ps
     - 179.8 to 226.2 ps

Sign-off counts the port budgets from the mean clock arrival over all of the engine's registers, which leaves an offset from the neighbours unseen. ``make check-latency`` therefore reads the latency of every stream port register on the final layout at SS and at FF, and fails when one lies outside the window. It also times the stream ports against a clock that carries the neighbours' latency at both ends of the last column, and fails on a negative slack or on allowances larger than the slacks at zero offset. The published latencies and allowances are set once, in ``checks.mk``. A layout change that moves the stream port registers needs new published figures. Run R13 records the check, and run R39 the figures above.

Pins
----

The origin of the engine is its south-west corner. Every signal pin is a 0.024 x 0.084 um rectangle at the die edge, on M5 at the south edge and on M4 at the east and west edges. The table gives the span of each group along its edge, between the outermost pin centres. The two streams enter at the height of the channel between the north and south slices, and the south pins lie under the spine.

.. list-table::
   :header-rows: 1
   :widths: 9 8 63 20

   * - Edge
     - Layer
     - Pins
     - Span (um)
   * - west
     - M4
     - ``s_axis_tdata[39:0]``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - y 163.88 to 168.01
   * - east
     - M4
     - ``m_axis_tdata[39:0]``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - y 161.20 to 168.01
   * - south
     - M5
     - the 98 ``s_axil_*`` pins and ``irq``
     - x 95.34 to 131.82
   * - south
     - M5
     - ``axil_clk``, ``axil_rst_n``, ``rst_n``, ``clk``, in this order from west to east
     - x 132.88 to 133.16
   * - south
     - M5
     - ``scan_in[35:0]``, ``scan_out[35:0]``, ``scan_en``
     - x 140.94 to 178.38

``make handoff`` writes the full map of each level, bus by bus, beside the views (``lovat_mbe_pins.rst``, ``mbe_slice_pins.rst``). ``scripts/pin_map.py`` writes it from the abstract of the level. A slice has all its signal pins on its own east edge on M4, between y = 112.86 and 155.10 um, and the top places it so that this edge faces the spine.

Scan
----

The engine has full scan with 36 chains, which the layout stitches by location. The RTL ties ``scan_out`` to 0, so the chains exist only in the routed netlists, and test patterns must be generated from them.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Chains
     - Ports
     - Flops a chain
   * - 8 in the slice with ``slice_id`` = k
     - ``scan_in[8k+7:8k]``, ``scan_out[8k+7:8k]``
     - 830 to 834
   * - 4 in the top
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - 2,460

In the shift mode ``scan_en`` is 1, ``scan_clk`` drives ``clk`` and ``axil_clk`` with aligned edges, and both resets are held inactive. ``scan_en`` is also the test enable of every clock gate, so the gates are transparent while it is high. The longest chain shifts in 24.6 us. The kit's scan flops have only an inverted output, so the data is inverted at every stage of a chain. The four flops of the two reset synchronizers are outside the chains. ``make check-scan`` traces the 36 chains in the routed databases, shifts 64 bits through each of them in simulation and requires the bits to come out after the chain's length (830 to 2,460 flops, run R39).

Power
-----

The engine has one supply, VDD, and its ground, VSS. M8 and M9 carry its grid, which is fed from a bump array over the whole outline of 6 columns and 7 rows at a 50 um pitch, with VDD and VSS alternating in a checkerboard. The bump centres are at x = 11.863 + 50i and y = 13.08 + 50j um (i = 0 to 5, j = 0 to 6), and VDD takes those where i + j is even, so the south-west bump is VDD and each net has 21 bumps. The chip must place its bumps on these points. Each bump has a 20 um pad, and the supply pins of the abstract are the parts of its net's M9 straps under the pad, four straps of 1.5 um.

The static IR limit is 3% per rail at 1.25 times full-load power, which is 2.4% at full load. It is measured from the bumps, so the package and the bumps are outside it. The drops of the two levels add along the path to a cell, and the limit is shared between them as below.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Level
     - Supply pins
     - Share at full load
     - Share at 1.25 times full load
   * - ``lovat_mbe``
     - ``VDD``, ``VSS`` on M9, 21 ports each, one for each bump
     - 2.0%
     - 2.5%
   * - ``mbe_slice``
     - ``VDD``, ``VSS`` on M6, 18 straps each across the core at an 8.64 um pitch
     - 0.4%
     - 0.5%

The top's share covers the bumps' M9 and M8, M7 down to the slices' M6 pins and the top's own cells. A slice's share covers its M6 pins down to the rails and to the register files' supply stripes.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Load
     - Power
     - Limit
   * - full load, the settled part of the sustained run of 96 tiles
     - 244 mW an engine at TT (134 mW of standard cells and 110 mW of SRAMs at their enabled share), 2.7 W/mm2
     -
   * - blur off, one source pixel a cycle
     - 38.3% of the full-load standard-cell power (51 mW)
     - 45%
   * - idle after reset, clock running, no SRAM enabled
     - 1.25% of the full-load standard-cell power (1.7 mW)
     - 15%
   * - idle after a layer, clock running, no SRAM enabled
     - 1.28% of the full-load standard-cell power (1.7 mW)
     - 15%

These figures come from the project's power check (run R39), which judges the idle limit on the higher of the two idle figures. They are estimates, because the SRAMs are taken at 3 mW for each 128x64 and 8 mW for each 256x256 in each cycle in which they are enabled. At 1.25 times full load the static drop is 1.36% on VDD and 1.48% on VSS, the top's and a slice's drops added (run R39). The sign-off command's power check, which counts every SRAM at its stated power in every cycle, gives 349.9 mW for the engine at the workload, and its drop check at the workload's power gives 1.55% on VDD and 1.59% on VSS at the top against its 2.0%, and 0.26% on VDD and 0.31% on VSS in a slice against 0.4% (run R39).

Hand-off views
--------------

``make handoff`` writes the views of release 1.5 into ``build/handoff`` and checks them. On a clean checkout it first synthesizes and lays out each level, the slice before the top. The slice's layout is release 1.2's, which the same sources and flow rebuild unchanged. Every file name begins with its level, ``lovat_mbe`` or ``mbe_slice``. The views use the kit's RVT, LVT and SLVT cells, the SLVT ones only in the slice's clock tree, so the chip's flow needs the kit's SLVT Liberty, LEF and GDS beside the others.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - View
     - Files
     - Content and use
   * - GDS
     - ``LEVEL.gds``
     - Final layout, for the chip's GDS merge. The top holds the four slices merged. The kit draws no SRAMs, so the macro cells are empty and the chip's merge must supply their layout.
   * - LEF
     - ``LEVEL.lef``
     - Abstract for the chip's floorplan and routing: outline, signal pins, supply pins and obstructions. Every occupied layer is blocked over the whole outline, which is M1 to M9 for the top and M1 to M6 for a slice.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing models of the ports for the chip's timing at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The top's views hold the slices' views of the same corner. The top's SS and FF views carry the published latency of the stream port registers in ps, as the cell attribute ``stream_port_latency`` (section Stream clock latency).
   * - netlist
     - ``LEVEL.v``
     - Verilog after routing, without fill, tap and decap cells, for gate-level simulation, scan patterns and LVS. It is the netlist that the equivalence check proves equal to the RTL. The top instantiates ``mbe_slice`` four times.
   * - SPEF
     - ``LEVEL.spef``
     - Parasitics for flat timing, in which each slice instance reads ``mbe_slice.spef``. The flow extracts one RC corner, the nominal one of the kit's extraction rules, and the same file serves every corner.
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of the func and shift modes. They source the SDC procedures of the sign-off command, which set the port delays against the mean clock arrival at the level's registers.
   * - pin map
     - ``LEVEL_pins.rst``
     - Pins by edge, layer and span, and the supply ports, as in section Pins.

Each Liberty view is written in a session of its own with only its corner's libraries loaded, because with several corners loaded the fast view would take the slow clock-to-output delays and hide hold misses at the chip level. The constraints are read without their ``set_driving_cell`` lines, which the model would otherwise count into every arc from a clock port. ``scan_en`` is left free, so the views hold the shift paths too. The SRAM macros have a typical view only, which takes a derate of 10% at every corner. The top's model leaves out the two-cycle path from ``scan_en`` to the core clock, so it times ``scan_en`` against one cycle.

The check fails unless every view is present, non-empty and names its level, each Liberty view is at its corner's voltage, and every clock-to-output arc is slower at SS than at TT and slower at TT than at FF. ``make handoff-selftest`` gives the check a fast view that carries the slow delays and requires it to fail. The late clock-to-output delays of the views of release 1.5, at the smallest slew and load of each table, are given below in ps, from the layouts of run R39.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Level
     - Arcs
     - SS
     - TT
     - FF
   * - ``lovat_mbe``
     - 122
     - 455.6 to 782.6
     - 326.1 to 567.9
     - 251.9 to 454.0
   * - ``mbe_slice``
     - 54
     - 340.1 to 505.2
     - 252.8 to 369.6
     - 202.9 to 296.8

On every arc the FF delay is at most 0.61 times the SS delay (0.60 at the top). The delays count from the clock port, so they include the clock insertion delay of the level. The longest arcs of the top end at ``scan_out``.

Programming
-----------

After both resets, software waits until STATUS.CLEARING reads 0 and may read ID, whose low byte gives ``LANES``. A layer is then started as follows:

1. Write the pending set: P_A0 to P_A8, P_B0 to P_B8, P_WFLOOR and P_CTRL.BLUR. Write IRQ_EN if interrupts are wanted.
2. Write CTRL.ENABLE = 1.
3. Write COMMIT.GO = 1. After a register-file reset GO is already 1.
4. Stream the tiles, with ``sof`` = 1 on the first tile header of each field. The pending set becomes active at the first such header after GO.
5. Read TILES for the tiles finished and ERR for faults, and clear ERR by writing ones to it.

For a new field, software rewrites only the pending registers that change, since a commit copies the whole pending set, and writes GO before the field's first tile header reaches the mapper. COMMIT.GO reads 0 once the set has been taken. GO written while STATUS.MAP_IDLE reads 1 is sure to be taken at the next start-of-field header that enters the stream.

Release 1.3 added the tile-done flag DONE at 0x68 and its interrupt enable IRQ_EN[3], which Lovat-MBE interface specifies in sections Registers and Flags and interrupt. Software tells the releases apart by ID[15:8], the revision. ID reads 0x4D42_0104 in releases 1.3 and 1.5, whose register maps are the same, and 0x4D42_0004 in release 1.2. In release 1.2, 0x68 is unmapped and IRQ_EN[3] reads 0 and ignores writes.

Sign-off
--------

Release 1.5 is signed off. ``make signoff`` from a clean checkout of commit c639eb7 rebuilt both levels, the sign-off command gave SIGNOFF PASS for the slice and for the top, and every check of the project's own passed (run R39). The table gives the top's timing from the sign-off command and from the project's flat check over both levels.

.. list-table::
   :header-rows: 1
   :widths: 46 12 24 18

   * - Figure of the top
     - Corner
     - Value
     - Limit
   * - setup slack, sign-off command
     - SS
     - +30.0 ps
     - 0
   * - hold slack, sign-off command
     - FF
     - +12.3 ps
     - 0
   * - setup slack, flat
     - SS
     - +18.4 ps
     - 0
   * - hold slack, flat
     - FF
     - +4.5 ps
     - 0
   * - clock insertion at every core-clock sink, flat
     - SS
     - 345.2 to 391.7 ps
     - 640 ps
   * - engine skew, flat
     - SS
     - 46.4 ps
     - 120 ps

The sign-off command's setup figure lies in the close transform's reciprocal and its hold figure on the stream input ``s_axis_tdata[16]`` in the shift mode. The flat hold figure belongs to the register interface's output ``s_axil_rdata[4]`` in the shift mode, which flat timing counts from the mean arrival of every register of the engine and the top's own timing from that of its own registers; in the functional mode the smallest flat hold margin is +8.8 ps at FF, on scan links in the slices' rasterizers.

Changes from release 1.3
------------------------

Release 1.5 repairs four faults of release 1.3's top, and its top is laid out anew from synthesis with the repaired RTL. The slice is release 1.2's, unchanged. Outline, pins, pin order, power grid over the spine and bumps are release 1.3's; the top's M7 stands four times as dense over the slices. For software, a run header with blur on costs the mapper one cycle instead of two, so a full-load layer runs at 15.4 instead of 15.0 updates a cycle; GO is 1 after every register-file reset, whatever the core reset does; ERR.STREAM is set three ``clk`` edges after the offending beat's handshake, however long the beats ahead of it wait for the FIFO. The register map and ID are release 1.3's. For the chip, the published stream port latency falls from 367 to 312 ps at SS and from 222 to 203 ps at FF, so the padding of ``clk`` and ``axil_clk`` rises from 273 to 328 ps at SS, and the neighbours' latency at FF is taken as 416 ps instead of 387 ps (section Stream clock latency). The top's chains hold 2,460 flops each.

ECO 1, which made release 1.3 from release 1.2's routed top, is now part of the sources. Its patches in ``eco/``, its make file ``eco.mk`` and its scripts ``flow/scripts/eco_top.tcl`` and ``flow/scripts/eco_clock_slew.tcl`` stay in the repository outside the build, and run at commit 42ed501, where ``make eco-final`` makes release 1.3 from release 1.2's sources.

The 1.55 GHz grade
------------------

The grade is a faster part with release 1.3's function, ports, outlines and pins, closed at a core clock of 645 ps (1.55 GHz). It does not carry release 1.5's repairs yet: its sources, layouts, figures and sign-off below are those of commit 42ed501, where ``g1550.mk`` builds it from release 1.3's patched sources. At later commits ECO 1's patches are part of the sources and no longer apply, so the grade is not built there. It drops into the same place on the chip, with the same bumps. Release 1.3 remains as it is and is built by ``make`` as before. ``make -f g1550.mk g1550-source`` writes the grade's sources into ``build/g1550/src``, a copy of release 1.3's patched sources with the patches in ``g1550/`` applied after those in ``eco/``, and ``make -f g1550.mk g1550-layout`` builds both levels from them into ``build/g1550`` with the grade's layout settings in ``flow/g1550/``. The slice is built anew for the grade. Run R35 records how the grade was closed, R37 its final layouts, the slice's sign-off and its own checks, and R38 the top's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.3
     - Grade
   * - ``core_clk``
     - 709 ps
     - 645 ps
   * - ``axil_clk``, divided by two and aligned
     - 1418 ps
     - 1290 ps
   * - port budgets
     - as in section Port timing
     - unchanged in ps
   * - SLVT
     - slices' clock trees, 2.82% of cells
     - logic and clock trees of both levels, 13.45% of cells
   * - top's M7 over the slices
     - pairs at 5.4 um
     - pairs at 1.35 um, joined to M8
   * - published stream port latency, SS and FF
     - 367 ps and 222 ps
     - 343 ps and 224 ps
   * - room for the neighbours before and after the published latency, SS and FF
     - 84 and 82 ps, 44 and 39 ps
     - 30 and 60 ps, 43 and 31 ps
   * - padding of ``clk`` and ``axil_clk``, SS and FF
     - 273 ps and 165 ps
     - 297 ps and 163 ps
   * - SRAM power taken for the budgets
     - 3 mW (128x64), 8 mW (256x256)
     - 3.30 mW and 8.79 mW, scaled with the clock

The grade's stream port registers take the clock between 333.5 and 381.9 ps at SS and between 205.7 and 230.4 ps at FF (run R37). The slacks of the port paths at zero offset allow a register to take the clock 30 ps before and 60 ps after the neighbours at SS, and 43 ps before and 31 ps after at FF. The room before is smaller at SS than in release 1.3 because the grade's period is 64 ps shorter while the port budgets keep their figures in ps, and because each stream input's port buffer is kept at its placement size, so that the input ``s_axis_tdata[31]`` reaches its queue register through that buffer, a hold buffer and a repair buffer (input setup 30.4 ps at zero offset, R37). Every register lies within a published figure's window for figures from 321.9 to 363.5 ps at SS and from 199.4 to 248.7 ps at FF; the grade publishes the middle of each range, 343 ps and 224 ps, so that the neighbours have the same room on either side, about 21 ps at SS and 25 ps at FF. The mean of the registers, 367.9 ps at SS, lies outside that range, since the earliest registers are the input queue's clock gates (``clockgate$_1655`` at 333.5 ps). With the neighbours at 640 ps at SS and, as for release 1.3, at 387 ps at FF, the padding is 297 ps at SS and 163 ps at FF, and it accepts neighbours' latencies from 619 to 660 ps at SS and from 363 to 411 ps at FF. A padding of 297 ps at SS built of the kit's LVT clock buffers, which scale by about 0.605 from SS to FF, gives 180 ps at FF, which accepts neighbours from 380 to 428 ps at FF and so still holds the assumed 387 ps. ``make -f g1550.mk g1550-checks`` runs the latency check with the grade's figures, which are set in ``g1550.mk``.

At the grade's clock the project's power check gives 150.9 mW of standard cells at full load and 265.3 mW with the SRAMs at their scaled power, estimates as for release 1.3. Idle is 1.36% and blur off 40.24% of the full-load standard-cell power. At 1.25 times full load the static drop is 1.51% on VDD and 1.62% on VSS, and at the workload's power 0.26% in the slice (run R37). On the final layout the sign-off command reads 353.7 mW for the engine at the workload, of which 328.7 mW are the slices (each at the 77.7 mW of its own run) and the FIFO macros, and a drop at the workload's power of 1.58% on VDD and 1.61% on VSS at the top, against the locked 2.0%, and 0.26% in the slice, against 0.4% (runs R37 and R38, estimates).

``make -f g1550.mk handoff-g1550`` writes the grade's views into ``build/g1550/handoff``, with the same files and checks as section Hand-off views. Both levels use SLVT in their logic, so the chip's flow needs the kit's SLVT Liberty, LEF and GDS. ``make -f g1550.mk g1550-dropin`` compares each level's DEF and LEF with release 1.3's and fails on any difference of outline, pin name, direction, layer, shape, place or order. The top's pins are placed from ``flow/lovat_mbe/pins.txt``, which ``make -f g1550.mk g1550-pin-table`` wrote from release 1.3's top layout; release 1.5's top takes its pins from the same table.

Open items
----------

The items below remain open.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Item
     - Figure
     - State
   * - clock latency of the neighbours' stream port registers
     - 640 ps at SS and 416 ps at FF, as assumed (387 ps at FF for the grade)
     - The padding of the engine's clock pins and the latency window follow from these figures (section Stream clock latency). The chip team must confirm them.
   * - power and drop figures
     - SRAMs at 3 mW (128x64) and 8 mW (256x256)
     - Estimates, because the kit's SRAM views are placeholders.
   * - surviving mutants of the top
     - 3 in releases 1.2, 1.3 and 1.5 and in the grade (runs R26, R33, R38, R39)
     - Each was shown to change nothing at the ports or to cost only power.
   * - the grade's room for the neighbours at SS
     - 30 ps before and 60 ps after the published 343 ps (run R37)
     - The stream inputs' port buffers are kept at their placement size, which leaves the input ``s_axis_tdata[31]`` 30.4 ps of setup at zero offset. A flow that keeps the buffers from removal but lets repair resize them has not been tried.
   * - the 1.55 GHz grade
     - release 1.3's function (commit 42ed501)
     - The grade does not carry release 1.5's repairs. Its layouts and sign-off must be made again from the repaired sources.
