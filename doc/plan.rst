Lovat-MBE specification
=======================

Lovat-MBE is the motion-blur splat engine of a broadcast DVE processor. It blurs one projectively transformed layer into destination tiles of 64 x 32 pixels. Source pixels arrive with run headers on a 40-bit AXI4-Stream and wait in a FIFO. A mapper evaluates the layer's transform at shutter open and at shutter close, and each source pixel becomes a streak between the two points. The streak is broadcast to four identical slices, each of which owns every fourth column of the tile. A slice rasterizes its share of the streak, accumulates weighted sums in double-buffered two-port macros, and reads the finished tile out through a divider that normalizes the sums by the weight. The top merges the four slices into one output stream in raster order.

The engine is built in ASAP7 for 1.41 GHz at the slow corner (SS, 0.63 V, 100 C). It has two levels, the top ``lovat_mbe`` and the slice ``mbe_slice``, which is hardened once and placed four times. Everything seen at the ports and registers, including the arithmetic, is specified in Lovat-MBE interface.

This document describes release 1.3, whose register file adds a tile-done flag with its own interrupt enable and a revision number in ID. Lovat-MBE interface, section Registers, states what release 1.2 lacks.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Level
     - Unit
     - Function
   * - top
     - ``mbe_axis_in``
     - port registers of the source stream, beat rules, header decode
   * - top
     - ``mbe_fifo``
     - 3,072-beat FIFO in two ``fakeram7_256x256``
   * - top
     - ``mbe_mapper``
     - active coefficient set and commit, run multipliers shared by the two transforms, forward differencing of X, Y and W for each transform, two reciprocals a pixel, streak setup
   * - top
     - ``mbe_bcast``
     - broadcast of streaks and end-of-tile markers, a buffer of two entries for each slice, short streaks only to the slices that own one of their x values
   * - top
     - ``mbe_merge``
     - takes pixel x of each row from slice x mod 4, drives the output stream, reports each finished tile
   * - top
     - ``mbe_regs``
     - AXI4-Lite slave on ``axil_clk``, control, pending set, status, error flags, tile-done flag, interrupt, ID
   * - top
     - ``mbe_rst``
     - reset synchronizers and the registered reset tree
   * - slice
     - ``mbe_rast``
     - walks the streak in chunks of 16 samples, keeps the slice's in-tile samples, maps them to bank and entry, gives each lane one sample a cycle
   * - slice
     - ``mbe_lane`` (4)
     - read-modify-write of the four sums of one bank, with forwarding and sticky saturation
   * - slice
     - ``mbe_bank`` (4)
     - the four macros of a bank, buffer select and port muxing
   * - slice
     - ``mbe_readout``
     - reads the idle buffer in raster order, clears each entry, forms the key
   * - slice
     - ``mbe_div``
     - pipelined divider, started three times a pixel (Y, Cb, Cr)
   * - both
     - wrappers
     - ``mbe_rf_128x64`` (``fakeregfile_128x64``), ``mbe_sram_256x256`` (``fakeram7_256x256``), ``mbe_icg`` (the kit's clock gate, test enable ``scan_en``), ``mbe_sync`` (two-flop reset synchronizer, asynchronous assertion, synchronous release)

Beats enter through the port registers of ``mbe_axis_in`` at one a cycle. Only beats that pass the beat rules reach the FIFO, and a discarded beat that carries ``tlast`` reaches it as an empty run header that ends the tile. The mapper takes one beat a cycle from the FIFO, headers included, because a run header that held the stream for its multiplications would cost throughput (section Throughput). A tile header sets the tile origin and, when it starts a field while a commit is pending, loads the active set. A run header loads X, Y and W of both transforms by multiplication and takes one cycle. The close transform's datapath runs one token stage behind the open one, so the three run multipliers take a header's close products in the cycle after its open products, while the token behind the header, which needs no multiplier, passes. The close products are formed only while blur is on. Two run headers with blur on would then meet in the multipliers, so a run header waits one cycle behind another, and an empty run with blur on followed by a run header costs two cycles. A run header that carries ``tlast`` is followed by a tile header and costs one. A start-of-field tile header that finds a commit pending waits until no token ahead of it is still in the first 9 stages, where the active set is read, so each commit costs up to 9 cycles, once a field. Each pixel then adds c0, c3 and c6. Two pipelined reciprocals turn (X, Y, W) into the open and close points, and the streak setup computes N, the minor step and the weighted colour. With blur off, only the open transform is evaluated and the close datapath is clock gated.

The broadcast accepts a streak only when all four of its slice buffers can take it, and passes a streak of fewer than four samples only to the slices that own one of its x values (Lovat-MBE interface, section Slices and banks). The other slices neither buffer nor rasterize it and keep their gates closed, which matters with blur off, where every streak has one sample. Each slice therefore sees its own streaks and every end-of-tile marker in the mapper's order. At the end of a tile, the mapper sends an end-of-tile marker behind the tile's last streak. Each slice swaps its buffers when its lanes have drained the marker and its readout has finished the previous tile. The merge then takes the slices' readout streams in turn and counts each tile whose last pixel has left, and the same event sets DONE.

Every unit runs on the core clock, except the AXI4-Lite side of ``mbe_regs`` on ``axil_clk``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 12 50

   * - Memory
     - Macro
     - Count
     - Organisation
   * - source FIFO
     - ``fakeram7_256x256``
     - 2 (top)
     - six 42-bit beats a word, successive words alternate between the macros
   * - accumulation
     - ``fakeregfile_128x64``
     - 16 a slice
     - four banks of 128 entries x 128 bits, two buffers
   * - total
     -
     - 66
     - 2 + 4 x 16

Source FIFO
~~~~~~~~~~~

A beat is 42 bits (40 data bits, header flag and last flag). Six beats fill 252 of a word's 256 bits, and seven would need 294. Two macros of 256 words therefore hold 2 x 256 x 6 = 3,072 beats. A partly filled word is written when a beat with the last flag arrives, or after four cycles in which no beat arrives, so that neither a finished tile nor a stream that pauses inside a tile leaves beats waiting in the word registers. A source that sends a beat only every fifth cycle or less often fills one word a beat, so the FIFO then holds 512 beats, which is ample because the mapper drains one beat a cycle.

The depth covers a full readout. A slice can only swap buffers once its readout of the previous tile is done, which takes 2,048 output cycles. A tile with few pixels then holds the mapper for up to 2,048 cycles, and 3,072 beats absorb that at one beat a cycle with 1,024 beats to spare for the pipelines. One sparse tile does not hold the transform unit back.

Both macros are single-port. At one beat a cycle, a word is written every sixth cycle and read every sixth cycle, and since words alternate, each macro sees one write and one read in 12 cycles, a sixth of its port. A read and a write that want the same macro in one cycle are served one after the other, and the waiting side loses one cycle out of the five it has before its next word. The worst case is a stream of one-beat tiles, in which every beat is flushed as a word and both ports are fully used. Each such tile still produces 2,048 output pixels, and the output stream limits that case, not the FIFO.

The FIFO's write side and its macros run on the ungated core clock and its read side on the engine-gated clock. A macro's enable is asserted only for a word read or write.

Accumulation banks
~~~~~~~~~~~~~~~~~~

A slice owns 16 columns x 32 rows = 512 pixels of a tile, spread over ``LANES`` banks, so a bank holds 512/``LANES`` entries. An entry holds the four 32-bit sums, 128 bits, which is two macros wide: ``{S_y, S_w}`` in one macro and ``{S_cr, S_cb}`` in the other, with the first-named sum in bits 63:32. One buffer of a bank is (512/``LANES``)/128 = 4/``LANES`` macros deep, and a bank has two buffers, so a slice needs ``LANES`` x 2 x 2 x 4/``LANES`` = 16 macros for every allowed ``LANES``. With four lanes a bank is four macros: buffer 0 and buffer 1, each with its ``{S_y, S_w}`` and ``{S_cr, S_cb}`` macro.

The lanes own both ports of the accumulating buffer, reading the operand and writing the sum. The readout owns both ports of the other buffer, reading the pixel and writing zero back. No port is shared between owners, and the macro's behaviour for a read and a write of one address in one cycle is never relied on.

After a core reset, each slice clears both buffers of all its banks by writing 0 to all 128 addresses of each macro, through the write ports of both buffers at once, in 128 cycles. ``s_axis_tready`` stays 0 until every slice has finished. From then on the readout clears each entry as it reads it, and a buffer is all zero when it is handed to the lanes. No macro enable is asserted in a cycle without an access, and none in an idle cycle.

Sizing parameter LANES
----------------------

``LANES`` in ``mbe_pkg`` sets the lanes of a slice. It is planned at 4 and accepted as 1, 2 or 4 after trial synthesis, and it is never overridden at an instance. The first synthesis run record states the value chosen and why.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 18 18 16

   * - LANES
     - Entries a bank
     - Macros deep
     - Macros a slice
     - Updates a cycle
     - ID[7:0]
   * - 1
     - 512
     - 4
     - 16
     - 4
     - 1
   * - 2
     - 256
     - 2
     - 16
     - 8
     - 2
   * - 4
     - 128
     - 1
     - 16
     - 16
     - 4

Three lanes are excluded. A bank would need 512/3 = 170.7 entries, which rounds up to two macros deep and 24 macros a slice, and the macro count of 66 is lost. The entry map (16/``LANES``)·y + c div ``LANES`` also needs 16/``LANES`` to be a whole number.

Lane pipeline
-------------

Each lane retires one sample a cycle. Its four sums (w, wy, wcb, wcr) run side by side with one shared entry address and one shared compare. A sum in flight is 33 bits, the 32-bit value and a sticky carry.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Stage
     - Cycle
     - Action
   * - L0
     - t
     - The sample (entry, w, wy, wcb, wcr) is in its register. The entry goes to the macro's read port. Read enable is asserted unless a forward will supply the operand. The entry is compared with those of the samples in L1 to L4, the most recent match is chosen, and the one-hot result is registered for L2.
   * - L1
     - t + 1
     - Read data (218 ps clock to output) is registered in ``rd_q``.
   * - L2
     - t + 2
     - The operand is the registered one-hot pick of ``sum_q`` (L3), ``wr_q`` (L4), ``h5`` (L5) or ``h6`` (L6), or else ``rd_q``. ``sum_q`` takes operand + addend, with carry = operand carry OR adder carry.
   * - L3
     - t + 3
     - ``sum_q`` holds the result. ``wr_q`` takes all ones where the carry is set, else the sum, and keeps the carry.
   * - L4
     - t + 4
     - ``wr_q`` is on the write port and is written at the end of the cycle. A write with its carry set raises ``sts_sat``.
   * - L5, L6
     - t + 5, t + 6
     - ``h5`` and ``h6`` hold the written value and carry, forwardable until a read can see the write.

The sample is written at the end of its fifth cycle, within the six cycles that the architecture allows. A later sample on the same entry that enters d cycles after it picks its operand in cycle t + d + 2, when the earlier sample stands in L(d + 2). Its own read, made in cycle t + d, sees the write only from d = 5 on, because the write lands at the end of t + 4. For d = 1 to 4 the operand therefore comes from ``sum_q``, ``wr_q``, ``h5`` and ``h6``, which are exactly the four in-flight sums. At d = 4 the read would fall in the cycle of the write, and the forward leaves read enable low. The macro is not read at an address in the cycle that writes it. The most recent match is the right one because it already includes every older sample on that entry.

The sticky carry makes saturation order-independent. A sum forwarded from ``sum_q`` may have wrapped, but its carry is set, and any later sum built on it carries the flag and is written as all ones. A sum read from the macro has its carry clear, and a saturated entry reads as all ones, so any further non-zero addend sets the carry again.

The loop is L2, one registered select and one 32-bit add in one cycle. Its budget, with planning figures read from the slow-corner RVT tables at light load, is:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - period
     - 709
   * - setup uncertainty
     - 21
   * - skew between two flops of one lane (allowance)
     - 30
   * - 5% OCV on the data path
     - 25
   * - clock to output of the operand registers
     - 85
   * - one-hot select of five operands
     - 60
   * - 32-bit add with carry out and the carry OR
     - 250
   * - setup of ``sum_q``
     - 25
   * - left
     - 213

With the macro's read data straight into the select, its 218 ps clock to output would replace the 85 ps, and an unregistered entry compare would add about 70 ps in series with the select. Together they would leave about 10 ps, which is why the read data and the compare are registered. Sign-off timing decides the final figures, and SLVT cells are available on this path within the SLVT budget.

Readout
-------

The merge takes one pixel a cycle, in raster order, from slice x mod 4. Each slice therefore supplies one pixel every fourth cycle on average, and its 512 pixels take 2,048 cycles, the same as the merged tile. A pixel needs three divisions (Y, Cb and Cr by S_w). A single divider that starts one division a cycle is busy three cycles in four, and the fourth slot absorbs the restart after back-pressure. The key is a rounding shift and needs no divider. The readout reads one entry (both macros of its bank), clears it through the write port, and hands the pixel to ``ro_data`` in the order of Lovat-MBE interface, section Slices and banks. The divider produces the quotient and detects a quotient above 1023, which can only follow a saturated sum.

Throughput
----------

Each lane retires one update a cycle, so the engine retires 4 slices x ``LANES`` lanes = 16 updates a cycle.

Full load is the sustained run with long diagonal streaks. Every streak is a 45-degree diagonal of 16 samples lying wholly inside its tile, every tile has at least 2,048 source pixels (a minified layer), runs hold at least 32 pixels, and the source stream is always valid. A 45-degree streak puts four samples in each slice on four different banks, and each streak takes one cycle (Lovat-MBE interface, section Slices and banks). Each run header costs one beat without a streak, so 32 pixels take 33 cycles and the ceiling is 16 x 32/33 = 15.5 updates a cycle. The target is 95% of 16, which is 15.2, leaving about 0.3 update a cycle for tile headers, end-of-tile markers and pipeline fill. A tile of 64 runs of 32 pixels then costs the mapper 2,048 + 64 beats plus the tile header and the end-of-tile marker, about 2,121 cycles in the engine as built, which is 15.45 updates a cycle. The source delivers 2,113 beats a tile, so over a long layer the FIFO slowly fills and ``s_axis_tready`` falls at times (Lovat-MBE interface, section Output stream). At 9 beats a tile the FIFO's 512 words take about 340 tiles to fill, so in the bench's run of 96 tiles it rises to 142 words and ``s_axis_tready`` stays high. With at least 2,048 streaks a tile, a tile's accumulation lasts at least as long as the 2,048-cycle readout of the tile before it, and the buffer swap does not wait. The readout stays hidden.

The bench's full-load run is the sustained run at the least favourable point of the definition of full load: runs of 32 pixels, tiles of 2,048 source pixels, 45-degree streaks of 16 samples inside the tile, the source always valid, ``m_axis_tready`` high, and 96 tiles. ``FIGURE updates_per_cycle`` is its in-tile samples (lane updates retired) over the cycles from the first source beat accepted to the last output beat, less one tile's readout of 2,048 cycles, so the engine, not the source, sets the figure.

A layer at 1:1 scale behaves differently. Its source stream carries each pixel once for every tile that its streak touches. A 45-degree streak of 16 samples touches a given tile from (64 + 15)(32 + 15) - 2 x 120 = 3,473 start points, where the two corner triangles of 120 points each pass the tile diagonally without entering it. At 1:1 scale a tile is covered by 2,048 source pixels, whose streaks put 32,768 samples in it, and it receives 3,473 streaks, 1.7 a source pixel, or 9.4 in-tile samples a streak. At one streak a cycle that layer retires about 9.4 updates a cycle. The source stream, not the lanes, limits it, and the layer11 bench run reports its rate.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 24 16 14

   * - Clock
     - Port
     - Period
     - Mode
   * - ``core_clk``
     - ``clk``
     - 0.709 ns
     - func
   * - ``axil_clk``
     - ``axil_clk``
     - 1.418 ns
     - func
   * - ``scan_clk``
     - ``clk`` and ``axil_clk``
     - 10 ns
     - shift

``axil_clk`` is divided from the core clock outside the engine, with each rising edge aligned to a rising edge of ``clk``. It is declared on its own port with that phase. The two clocks are synchronous, every path between them is timed, and they are related for the crossing check. There are no synchronizers between them. Both trees are built from their ports and balanced against each other. The error flags and DONE sit on ``clk``, because an event of one core cycle could fall between two ``axil_clk`` edges, and a clear of either register crosses from ``axil_clk`` as a toggle, one clear a write, with the same timing for both.

Uncertainty is 0.021 ns for setup and 0.008 ns for hold on all clocks, with 5% OCV on cells and nets. Setup and hold are met in both modes at SS, and hold also at FF.

Resets
------

``rst_n`` resets the core and ``axil_rst_n`` the register file. Each passes ``mbe_sync`` (two flops, asynchronous assertion, synchronous release) on its own clock and is then distributed through registers as a synchronous reset, because the kit's scan flops have no asynchronous reset. The synchronizer flops are the only flops outside the scan chains. The core tree has a top stage and one stage for each slice, placed as one registered copy a slice. The register-file tree has one stage on ``axil_clk`` and a copy in core-clock timing for the error flags, DONE, the active set and the mapper's commit acknowledge. While a reset is asserted, the enables of the clock gates under it are forced on, so that gated flops see the reset. The engine gate is forced on by either reset, since the commit acknowledge sits behind it.

Each reset's outcome, alone and together, is given in Lovat-MBE interface, section Resets. The active set is reset only in a cycle in which both resets are asserted inside the engine, and that section gives the port timings at which this can happen. A register-file reset raises GO, so the defaults are taken at the next start-of-field header, and without a core reset the tile in flight finishes on the set it started with. A core reset alone keeps the registers that software writes, the error flags, DONE and both coefficient sets.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must stay asserted at the port until it has reached the last flop under it. The count below treats the synchronizer as two clocked stages, so it does not rely on the asynchronous assertion, and takes the worst case of an assertion just after a clock edge (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Core edge
     - ``rst_n`` has reached
   * - 1
     - first synchronizer flop
   * - 2
     - synchronizer output
   * - 3
     - top stage, which forces the engine gate enable
   * - 4
     - flops of the top, including those behind the engine gate, which passes this edge, and the slice stage, which forces the slice, lane and readout gate enables
   * - 5
     - every slice flop, through gates that pass this edge

That is 2 synchronizer stages, 2 tree stages and 1 cycle of gate opening, 5 cycles in all. A gate opens within one cycle of its forced enable, because the gate's latch is transparent while its clock is low, and a closed gate rests low, so nested gates open in the same cycle. A gate whose enable is taken from a flop rather than straight from the reset stage adds one cycle, making 6. The required 8 ``clk`` cycles leave 2 cycles to spare.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Register edge
     - ``axil_rst_n`` has reached
   * - 1
     - first synchronizer flop
   * - 2
     - synchronizer output
   * - 3
     - register-file stage, which forces the register-level gate enables, and one ``clk`` cycle later its core-clock copy, which forces the engine gate enable
   * - 4
     - every register-file flop, and the error flags, DONE and the mapper's commit acknowledge, behind the engine gate, on ``clk`` at the same edge

That is 2 synchronizer stages, 1 tree stage and 1 cycle of gate opening, exactly the required 4 ``axil_clk`` cycles. The synchronizer's asynchronous assertion reaches the stage two cycles sooner in practice, and that is the margin. The two minimum lengths are the same time, 5.67 ns.

The release travels the same path. Counting from the first edge after ``rst_n`` rises, the synchronizer output rises at edge 2, the top stage at edge 3, the slice stage at edge 4 and the slices' own reset register at edge 5. The clear sweep writes the 128 addresses at edges 6 to 133, and its last write also ends the slices' clearing. The top's CLEARING register falls at edge 134 and the registered ``s_axis_tready`` rises at edge 135, so the first beat can be taken at edge 136. That edge lies 135 to 136 cycles after the release, by its phase. A release so close before an edge that the synchronizer takes it one edge later moves the first beat to edge 137, still about 136 cycles after the release. After ``axil_rst_n`` rises, the ready signals of the register file rise after the synchronizer, the stage and their own flop, within 5 ``axil_clk`` cycles, counting one for a release that falls close to an edge.

Modes and scan
--------------

The modes are func and shift. Full scan covers every flop except the two synchronizers' four flops. In shift, ``scan_en`` is 1 and ``scan_clk`` drives both clock ports with aligned edges, and ``scan_en`` is also the test enable of the clock gates, which are then transparent. Both resets must be held inactive in shift.

.. list-table::
   :header-rows: 1
   :widths: 22 14 30 34

   * - Level
     - Chains
     - Ports
     - Limit
   * - slice k (``slice_id`` = k)
     - 8
     - ``scan_in[8k+7:8k]``, ``scan_out[8k+7:8k]`` at the top
     - 2,500 flops a chain, 20,000 a slice
   * - top
     - 4
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - 2,500 flops a chain, 10,000 at the top

That makes 36 chains, each within one slice or the top. The scan ports stand in the RTL of both levels with ``scan_out`` tied to 0. The layout swaps the flops for scan flops after the floorplan and stitches the chains by location after a first global placement. A chain of 2,500 flops shifts in 25 us at 10 ns.

Clock gating
------------

Every gate is an ``mbe_icg`` with ``scan_en`` on its test enable. Enables are forced on by reset and by CTRL.GATE_OFF (``cfg_gate_off`` in a slice).

.. list-table::
   :header-rows: 1
   :widths: 14 22 30 34

   * - Level
     - Place
     - Clocks
     - Enable
   * - engine
     - top, spine centre
     - mapper, broadcast, merge, FIFO read side, the four slices
     - FIFO not empty, or mapper, broadcast, merge or a slice busy or clearing, or either reset
   * - slice
     - each slice, at its clock pin
     - all of the slice
     - a streak, marker, sample or readout in flight, or clearing, or reset
   * - lane
     - one a lane
     - the lane's pipeline
     - a sample in or entering L0 to L6
   * - readout
     - one a slice
     - readout and divider
     - a tile being read out
   * - register
     - below the levels above
     - groups of registers with one load enable, such as the pending set and the FIFO word register
     - the group's load enable

The ungated flops are those that must see every cycle: the source port registers and beat check, the FIFO write side, the reset tree, the error flags and the logic that computes the gate enables. At least 90% of the flops sit behind a gate. When no layer is running, the engine gate is closed. The slices, the mapper and the merge then draw no clock power, and no macro is enabled.

Clock tree
----------

Insertion delay is at most 0.640 ns from the clock port to every core-clock flop and SRAM clock pin. The stream ports cross to the transform unit and the compositor without retiming, and those blocks place their stream port registers at that limit at SS. The engine's tree is not lengthened to match them. The chip's clock distribution delays both of the engine's clock pins by the neighbours' latency less the latency that the engine publishes for its stream port registers at SS and FF. Those registers must then lie within a window around the neighbours' latency, which the slack of the stream port paths bounds. Lovat-MBE integration notes, section Stream clock latency, derives the window and gives its figures, and the project's latency check holds the routed layout to it. Padding outside the engine keeps the tree as built and signed off, and leaves the match to the chip team, which knows both latencies. Skew is at most 0.120 ns across the engine and 0.060 ns within a slice. The slice limit protects the lane loop and the bank buses, and the engine limit covers the broadcast, the readout path to the merge and the transfers between ``clk`` and ``axil_clk``.

The path to a lane flop runs from the clock entry in the south spine to the engine gate at the centre, to a slice's inner corner, through the slice gate across the slice to a lane gate, and through a register-level gate. That is four gates and about ten buffers. At the slow corner an RVT stage takes about 40 ps at the loads of a tree, and the path comes to about 0.56 ns before wire delay, at the limit. LVT stages are about a fifth faster, which leaves room for wire and for balancing. The top's trees are therefore built of LVT buffers and gates. These are planning figures from the library tables. The slice's own insertion is fixed when it is hardened and taken into the top's tree through its timing view. The slice has 300 ps of the 640 ps, and in LVT its tree took up to 310 ps at SS: the path to a lane flop passes three gates and six buffers, and about 40 ps of it is wire. The slice's buffers and clock gates are therefore SLVT, about 20% faster again, while its logic keeps RVT and LVT. They are 1,237 cells a slice, 2.8% of the engine's placed cells, well within the SLVT budget (run R23). The top's tree builder balances the FIFO macros against the slices' clock pins rather than the registers behind them, so each macro's clock pin is moved to a leaf of the register tree that arrives near the mean (run R25). The engine's skew limit covers every core-clock sink, the macros included.

Floorplan
---------

The outline is near square, about 385 um by 350 um before freeze. A spine about 85 um wide runs north to south through the centre, with the four slices in a 2x2 array on either side of it. The south-west slice is placed R0, the south-east MY, the north-west MX and the north-east R180, so that the pins of every slice face the die centre.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Contents
   * - spine, north
     - FIFO macros side by side, the west one MY and the east one R0, pins facing a central strip of about 15 um that holds the word registers
   * - spine, centre
     - mapper, broadcast, merge, engine clock gate, clock root of the slices
   * - spine, south
     - register file, reset synchronizers, clock entry
   * - west channel
     - source stream from the west edge to the spine
   * - east channel
     - output stream from the spine to the east edge

The source stream enters on the west edge and the output stream leaves on the east edge. AXI4-Lite, the test ports, the clocks and the resets are on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Size
     - Value
     - Derivation
   * - FIFO macro
     - 33.25 x 84 um
     - kit abstract, pins on one 84 um edge
   * - spine width
     - 85 um
     - 2 x 33.25 um of macros, a 15 um strip and 1.75 um clearance on each side
   * - central strip
     - 15 um
     - above the 14 um below which rows beside a macro get no tap cells
   * - slice width
     - about 150 um
     - (385 - 85)/2
   * - slice height
     - about 169 um
     - (350 - 12)/2
   * - channel between north and south slices
     - at most 12 um
     - what the outline height leaves
   * - macro pin edge a slice
     - 537.6 um
     - 16 macros x 33.6 um
   * - slice outer sides
     - about 319 um
     - 150 + 169 um
   * - bank column
     - 134.4 um
     - 4 macros x 33.6 um

In a 50 um spine, one FIFO macro would leave a strip of 16.75 um against a slice, close to the 14 um tap limit, and stacking the two macros would take 168 of the 175 um of the spine's north half. Side by side, with pins facing a shared strip, they fit an 85 um spine.

The channels between the north and south slices carry the two streams between the die edges and the spine, 44 wires each, and nothing of the slices, whose pins face the spine. They hold no cells, because rows that narrow would get no tap cells. A 12 um channel offers each routing layer far more tracks than 44 wires need, so its width is simply what remains of the outline height, and it must not exceed 12 um.

A ``fakeregfile_128x64`` is 8.36 x 33.6 um with its 210 signal pins on one 33.6 um edge. A slice's 16 macros need 537.6 um of pin edge, and its outer sides offer about 319 um. The macros therefore cannot line the slice's outer edges. Each bank's four macros instead stand in a column of 134.4 um. The four columns stand at the slice's outer side in two facing pairs with their pins inward, and each pair's two lanes sit in the channel between its columns. The slice's ports are on its spine edge at the inner corner, with the rasterizer and readout beside them.

The slice is sized from its first synthesis at 63% utilization (standard cells without fill, plus macros, over the core area). The 150 x 169 um above are the plan's estimate from the outline. The top outline then follows as 2 slice widths + 85 um by 2 slice heights + the channel. The outlines of both levels are fixed at RTL freeze.

The first synthesis gave a slice of about 22,000 cells instead of 70,000 (run R01), so its core at 63% is 88.128 x 152.82 um inside a die of 92.448 x 157.14 um (run R02). The height is set by the 134.4 um macro columns and the 16 um row strip north of them, and the width by the area. The top is then 269.946 x 326.16 um with an 85.05 um spine and 11.856 um channels (run R04). Its aspect ratio of 0.83 is as near square as the macro columns allow: a wider, shorter slice would need shorter columns.

Slices route M1 to M6, with their supply pins on M6. The top routes signals up to M7. M8 and M9 carry power from a bump array of 50 um pitch over the whole outline, with VDD and VSS alternating in a checkerboard. On the outline of run R04 that is 42 bumps, 21 of each supply.

Power and IR
------------

The kit's Liberty for the macros carries placeholder internal power on its clock pins, about 7 mW for each register file at the core clock. Power figures therefore take each ``fakeregfile_128x64`` at 3 mW and each ``fakeram7_256x256`` at 8 mW, and they are estimates. For sign-off the flow writes copies of the two Liberty files without their internal power into the build folder (``make macro-views``), and the sign-off configuration adds the stated power to each instance. The macros come to 4 x 16 x 3 + 2 x 8 = 208 mW. On the outline of the frozen RTL (0.089 mm2) that is about 2.3 W/mm2, and with the standard cells at full load (about 136 mW at the typical corner, run R09) the engine draws about 3.9 W/mm2, more than the 3 W/mm2 that the first plan assumed for an outline of 0.135 mm2. Full-load power, the reference of the idle and blur-off budgets, and the load of the drop map come from the settled part of the bench's full-load run (section Throughput), between its ``FIGURE load_start_ns`` and ``FIGURE load_end_ns``: from the first output beat of the third tile to the last output beat of the last-but-one tile or the last source beat, whichever comes first, so that the source, the slices and the readout are all busy in it.

The static IR limit is 3% per rail at 1.25 times full-load power. Static drop scales with current, so the limit is 2.4% at the full-load workload. The drops of the two levels add along the path from the bumps to a cell, and the budget is shared as 2.0% for the top (bumps, M9 and M8, M7 to the slices' M6 pins, and the top's cells) and 0.4% within a slice (M6 pins down to the rails and to the macros' M4 supply stripes). The top takes the larger share because it carries the whole engine's current from bumps 50 um apart, while inside a slice the M6 pins cover the slice and the path down to any rail is short. A macro column draws about 11 W/mm2 over its area, and the slice's share is spent mostly on feeding the columns from M5 and M6. The grid (strap widths on M7 to M9, feed points across each bump's pad) is designed and proven by a grid run at about 3 W/mm2 at each level before the first full pass, and sign-off checks the drop on the routed design.

Inside a slice, M5 straps 0.504 um wide cross every register file and land V4 arrays on its M4 supply stripes. The engine's GDS holds each register file as an empty cell inside the slice, so the slice's own metal must be legal without the macro's shapes: the arrays' M4 enclosures are 72 nm high inside the 96 nm stripes, and keep 40 nm from the macro's signal pins, which end 24 nm before a stripe (run R20).

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 32 36 32

   * - Target
     - Value
     - Measured by
   * - setup and hold
     - func and shift at SS with 5% OCV, hold also at FF
     - sign-off
   * - throughput
     - 4·``LANES`` updates a cycle, at least 95% of it (15.2) in the full-load run
     - workload bench run, ``FIGURE updates_per_cycle``
   * - SLVT share
     - at most 32% of cells
     - project script on the routed netlist
   * - idle power (clock running, no layer)
     - at most 15% of full-load standard-cell power
     - project script, activity of the idle bench run on the routed netlist
   * - blur off, one source pixel a cycle
     - at most 45% of full-load standard-cell power
     - project script, activity of the bluroff bench run
   * - flops behind a gate
     - at least 90%
     - project script
   * - macro enables in idle cycles
     - none
     - idle bench run, which counts enabled macro cycles
   * - insertion delay
     - at most 0.640 ns to every core-clock flop and SRAM
     - project script on the routed design
   * - skew
     - 0.120 ns across the engine, 0.060 ns within a slice
     - project script on the routed design
   * - static IR drop
     - 3% at 1.25 x full load, shared 2.0% top and 0.4% slice at full load
     - grid run, sign-off
   * - scan
     - 36 chains of at most 2,500 flops, each within one level
     - project script in CI, scan shift simulation
   * - slice utilization
     - 63%
     - project script in CI
   * - slice size
     - about 22,000 cells each (planned 70,000, corrected after the first synthesis)
     - synthesis
   * - top size
     - about 55,000 cells (planned 30,000, corrected after the first synthesis)
     - synthesis
