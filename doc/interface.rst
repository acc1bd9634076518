Lovat-MBE interface
===================

The engine ``lovat_mbe`` takes a layer as tiles of source pixels on one AXI4-Stream port and returns one blurred destination tile of 64 x 32 pixels for every tile that it opens, on a second AXI4-Stream port. An AXI4-Lite slave holds the control, the coefficient sets, the status and the flags behind the interrupt. This document states everything that can be seen at these ports and registers, and the slice port that the top and the slice share, for release 1.3 of the engine. The architecture behind it is described in Lovat-MBE specification.

All stream ports are on the core clock. Each output is driven straight from a flop and each stream input lands in a flop first. AXI4-Lite follows the AMBA AXI4-Lite handshake rules, and both streams follow the AXI4-Stream rules (a valid, once asserted, stays asserted with its data stable until the handshake).

Ports of lovat_mbe
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``axil_clk``
     - in
     - 1
     - register clock, half the core clock, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, asserted low, asynchronous assertion
   * - ``axil_rst_n``
     - in
     - 1
     - register-file reset, asserted low, asynchronous assertion
   * - ``s_axis_tdata``
     - in
     - 40
     - source beat (``clk``)
   * - ``s_axis_tuser``
     - in
     - 1
     - 1 on a header beat
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of a tile
   * - ``s_axis_tvalid``
     - in
     - 1
     -
   * - ``s_axis_tready``
     - out
     - 1
     -
   * - ``m_axis_tdata``
     - out
     - 40
     - output pixel (``clk``)
   * - ``m_axis_tuser``
     - out
     - 1
     - 1 on the first pixel of an output tile
   * - ``m_axis_tlast``
     - out
     - 1
     - 1 on the last pixel of an output tile
   * - ``m_axis_tvalid``
     - out
     - 1
     -
   * - ``m_axis_tready``
     - in
     - 1
     -
   * - ``s_axil_awaddr``
     - in
     - 8
     - write address (``axil_clk``)
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     -
   * - ``s_axil_wdata``
     - in
     - 32
     -
   * - ``s_axil_wstrb``
     - in
     - 4
     -
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     -
   * - ``s_axil_bresp``
     - out
     - 2
     - OKAY (00) or SLVERR (10)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     -
   * - ``s_axil_araddr``
     - in
     - 8
     - read address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     -
   * - ``s_axil_rdata``
     - out
     - 32
     -
   * - ``s_axil_rresp``
     - out
     - 2
     - OKAY (00) or SLVERR (10)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     -
   * - ``irq``
     - out
     - 1
     - interrupt from ERR and DONE, registered on ``axil_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 36
     - scan chain inputs
   * - ``scan_out``
     - out
     - 36
     - scan chain outputs (tied to 0 in the RTL, connected when the chains are stitched in layout)

Source stream
-------------

A beat with ``s_axis_tuser`` = 0 is a pixel. Its ``tdata`` is ``{key[9:0], cr[9:0], cb[9:0], y[9:0]}``, with ``key`` in bits 39:30 and ``y`` in bits 9:0. A beat with ``s_axis_tuser`` = 1 is a header, and ``tdata[39:38]`` gives its kind.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Kind
     - Header
     - Fields
   * - 00
     - tile header
     - ``tile_x`` = tdata[7:0], ``tile_y`` = tdata[15:8], ``sof`` = tdata[16] (start of field). The tile covers destination columns 64·tile_x to 64·tile_x + 63 and rows 32·tile_y to 32·tile_y + 31.
   * - 01
     - run header
     - ``u0`` = tdata[11:0], ``v0`` = tdata[23:12], unsigned source column and row. The pixel beats that follow are source pixels (u0 + k, v0) for k = 0, 1, 2 and so on, up to the next header.
   * - 10, 11
     - invalid
     - none

Bits that no field names are reserved and must be 0. The engine ignores them.

A tile opens with a tile header and stays open up to and including the beat that carries ``s_axis_tlast``. That beat can be of any kind, so a tile header with ``tlast`` is an empty tile. Each beat is checked as the port takes it, in arrival order and whatever the FIFO holds:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Beat
     - Outcome
   * - tile header, no tile open
     - opens a tile with no run open (and closes it again if ``tlast`` is set)
   * - run header, tile open
     - opens a run, which replaces any run already open
   * - pixel, run open
     - pixel of the run
   * - pixel, tile open but no run yet
     - STREAM error, pixel discarded, its ``tlast`` still ends the tile
   * - invalid header kind, tile open
     - STREAM error, beat discarded, its ``tlast`` still ends the tile
   * - tile header, tile open
     - STREAM error, header discarded, the open tile continues and the header's ``tlast`` still ends it
   * - any beat but a tile header, no tile open
     - STREAM error, beat discarded, its ``tlast`` ignored
   * - any beat but a tile header, after a core reset and before the first tile header
     - discarded without an error, ``tlast`` ignored

A discarded beat leaves the open run and k as they are. A STREAM error sets ERR.STREAM at the third ``clk`` edge after the offending beat's handshake, whatever the FIFO holds. A discarded beat that carries ``tlast`` enters the FIFO as an empty run header with ``tlast``, which ends the tile.

Every tile that opens produces exactly one output tile, whether or not it held pixels or errors.

Output stream
-------------

An output tile is 2,048 pixel beats in raster order: row 0 from x = 0 to 63, then row 1, up to row 31. ``m_axis_tdata`` has the source pixel format ``{key, cr, cb, y}``. ``m_axis_tuser`` is 1 on the first beat of the tile and ``m_axis_tlast`` on the last. Output tiles leave in the order in which their tile headers arrived. The output carries no tile address, and the receiver takes it from that order. ``m_axis_tvalid`` may fall between beats of a tile, and ``m_axis_tready`` may fall at any time.

At full load with ``m_axis_tready`` held high, the last output beat of a layer leaves within 4,096 + 3,072 x 4/``LANES`` cycles of the layer's last source beat. The FIFO can fill at full load, and ``s_axis_tready`` then falls at times.

Arithmetic
----------

The mapping below is bit-exact. The reference model and the RTL implement it identically. Integers are unbounded unless a width is given, ``>>`` is a logical and ``>>>`` an arithmetic right shift, and ``sat_sN(v)`` clamps v to the range of an N-bit two's complement number.

Coefficient sets
~~~~~~~~~~~~~~~~

A coefficient set holds the open transform A0 to A8, the close transform B0 to B8, the blur bit and the W floor. Every coefficient is a 32-bit two's complement register.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Coefficient c
     - Format
     - Use
   * - c0, c1, c3, c4
     - Q11.20
     - X and Y per source column and row
   * - c2, c5
     - Q19.12
     - X and Y offsets
   * - c6, c7, c8
     - Q3.28
     - W per column, per row, offset
   * - W floor
     - unsigned Q.28
     - same scale as W

Transform
~~~~~~~~~

For a transform c and a source pixel (u, v), where u = u0 + k is not wrapped to 12 bits::

   X = c0*u + c1*v + (c2 << 8)      Q.20
   Y = c3*u + c4*v + (c5 << 8)      Q.20
   W = c6*u + c7*v + c8             Q.28

each computed exactly and then wrapped to 48-bit two's complement. The engine evaluates them by forward differencing. A run header loads X, Y and W, and each pixel of the run adds c0, c3 and c6 in 48-bit wrapping arithmetic, which gives the same values modulo 2^48.

A pixel is dropped, and the WFLOOR flag set, when ``W <= wfloor`` with W taken as signed 48-bit and the floor zero-extended. With blur on, the pixel is dropped when either W_open or W_close fails. With blur off, only W_open is tested.

Reciprocal and coordinates
~~~~~~~~~~~~~~~~~~~~~~~~~~

For a W that passed the floor (so W >= 1)::

   p  = position of the leading one of W                  0 to 46
   M  = (p >= 15) ? (W >> (p - 15)) : (W << (15 - p))     16 bits, M[15] = 1
   i  = M[14:8]
   r0 = floor(2^24 / (257 + 2*i))                         128-entry table, 16 bits
   P  = M * r0                                            less than 2^32
   E  = (2^32 - P) >> 15                                  17 bits
   R  = (r0 * E) >> 14

and for X (Y likewise)::

   Xs = sat_s40(X)
   q  = (Xs * R) >>> (p + 6)                              Q.4 pixels
   x  = sat_s16((q + 8) >>> 4)                            destination pixel
   lx = sat_s12(x - 64*tile_x)
   ly = sat_s12(y - 32*tile_y)

where tile_x and tile_y are those of the open tile.

Streak
~~~~~~

With blur on, the open point (lx0, ly0) comes from A and the close point (lx1, ly1) from B. With blur off, the close point is the open point. Then::

   dx = lx1 - lx0,  dy = ly1 - ly0                        13-bit signed
   |dx| >= |dy|:  major axis x, L = |dx|, dmin = dy, smaj = sign of dx (+1 for 0)
   otherwise:     major axis y, L = |dy|, dmin = dx, smaj = sign of dy
   N    = min(L, 63) + 1                                  1 to 64 samples
   step = (L == 0) ? 0 : sign(dmin) * floor((|dmin|*512 + L) / (2*L))

Sample i (0 <= i < N) lies at major coordinate ``m0 + i*smaj`` and minor coordinate ``n0 + ((i*step + 128) >>> 8)``, where (m0, n0) is the open point in (major, minor) order. A streak longer than 64 pixels is cut at its 64th sample from the open point. A sample lies in the tile when 0 <= x < 64 and 0 <= y < 32. Other samples are dropped without a flag.

Every sample of the streak carries the same weight and weighted colour::

   RC[N] = floor((65536 + floor(N/2)) / N)                RC[1] = 65536
   w     = (key * RC[N]) >> 10                            at most 65,472
   wy = w*y,  wcb = w*cb,  wcr = w*cr                     less than 2^26

Accumulation and readout
~~~~~~~~~~~~~~~~~~~~~~~~

Every destination pixel of a tile holds four 32-bit unsigned sums S_w, S_y, S_cb and S_cr, all zero when the tile opens. An in-tile sample adds w, wy, wcb and wcr. Each sum saturates at 2^32 - 1 and stays there for the rest of the tile. A saturating addition sets the SAT flag. All addends are non-negative, so a sum ends at min(total, 2^32 - 1) in whatever order its samples arrive.

At readout, each pixel becomes::

   S_w == 0:  y = cb = cr = key = 0
   otherwise: y   = min(floor((2*S_y  + S_w) / (2*S_w)), 1023)
              cb  = min(floor((2*S_cb + S_w) / (2*S_w)), 1023)
              cr  = min(floor((2*S_cr + S_w) / (2*S_w)), 1023)
              key = min((S_w + 32) >> 6, 1023)

and its four sums return to zero.

Slices and banks
----------------

Destination pixel (x, y) of a tile belongs to slice x mod 4. In the slice, the local column is c = x >> 2 (0 to 15), and with ``LANES`` from the package::

   bank  = (c + y) mod LANES
   entry = (16/LANES)*y + floor(c / LANES)          128 entries a bank for LANES = 4

The broadcast hands each end-of-tile marker and each streak of four or more samples to all four slices in one cycle. A streak of one to three samples goes only to the slices that own one of its x values. The broadcast sends once every slice has room in its buffer of two entries in the broadcast, whether the streak reaches that slice or not. A short streak reaches slice s when s = x mod 4 for some x from x0 to the x of the last sample, which is::

   x0 + N - 1                          x major, st_neg = 0
   x0 - (N - 1)                        x major, st_neg = 1
   x0 + (((N - 1)·step + 128) >>> 8)   y major

Since x moves by at most one from a sample to the next, a short streak reaches exactly the slices of its samples' x values, whether or not the samples lie in the tile. Each slice walks the streak in chunks of 16 samples (chunk k holds samples 16k to 16k + 15 that exist). In a chunk, the slice's own in-tile samples are grouped by bank, and in each cycle every lane takes the lowest-numbered sample still pending in its bank. A chunk therefore takes max(1, largest number of samples on one bank) cycles in that slice. Chunks and streaks are taken in order.

The table gives the cycles that a 16-sample streak takes in the slowest of the four slices. A stream of identical such streaks takes exactly these cycles a streak, and a stream of them from varied start points at most these. A slope s is a minor step of s pixels for each major step (step = 256·s), so sample i lies at minor offset floor(i·s + 1/2). The slope is positive when x and y grow together, with y counting rows downwards. The figures hold for all start points that keep the streak inside the tile and for both directions of travel. The streaks that the mapper makes with L = 15 and dmin = round(15·s) give the same counts.

.. list-table::
   :header-rows: 1
   :widths: 20 16 22 22 20

   * - Slope (dy/dx)
     - Major axis
     - Cycles, positive slope
     - Cycles, negative slope
     - Updates a cycle
   * - 0
     - x
     - 1
     - 1
     - 16
   * - 1/4
     - x
     - 2
     - 4
     - 8 or 4
   * - 1/2
     - x
     - 1
     - 1
     - 16
   * - 3/4
     - x
     - 4
     - 2
     - 4 or 8
   * - 1
     - x
     - 1
     - 1
     - 16
   * - 4/3
     - y
     - 2
     - 3
     - 8 or 5.3
   * - 2
     - y
     - 2
     - 2
     - 8
   * - 4
     - y
     - 2
     - 2
     - 8
   * - vertical
     - y
     - 4
     - 4
     - 4

Along x, the samples that one slice takes are four columns apart, so from one to the next c moves by 1 and y by 4·s, and the bank moves by 1 + 4·s (mod 4) for a positive slope and 1 - 4·s for a negative one. An odd bank step spreads the four samples over four banks (one cycle), a step of 2 puts them on two banks (two cycles) and a step of 0 on one bank (four cycles). Along y, successive rows of one column fall on successive banks, and the cost comes from rows that lie four apart or from the two end columns of the streak falling in the same slice.

A streak of N samples takes ceil(N/16) chunks and at least one cycle for each, in each slice that it reaches. A slice that a streak does not reach holds none of its samples and spends no cycle on it. A long streak costs the sum of its chunks. A horizontal 64-sample streak takes 4 cycles. A vertical streak cannot exceed the tile's 32 rows inside it, so its chunks beyond the tile cost one cycle each (a vertical 64-sample streak that starts at row 0 takes 4 + 4 + 1 + 1 = 10 cycles). A streak of fewer than 16 samples still costs one cycle. With blur off each streak has one sample and reaches one slice, and the engine retires at most one update a cycle.

After a tile's last streak, an end-of-tile marker passes through the broadcast to every slice and follows the streaks through its rasterizer and lanes. When a slice's lanes have drained the marker and its readout has finished the previous tile, the slice swaps its two buffers and starts reading the tile out. A slice reads its 512 pixels in the order y = 0 to 31, c = 0 to 15, which is pixel x = 4c + ``slice_id`` of row y.

Ports of mbe_slice
------------------

The slice is clocked by the engine-gated core clock and reset synchronously from the top's registered reset tree.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - engine-gated core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, asserted low
   * - ``slice_id``
     - in
     - 2
     - slice number, tied at the top
   * - ``st_valid``, ``st_ready``
     - in, out
     - 1
     - streak or marker handshake, ``st_ready`` = 1 while the skid buffer can take one more
   * - ``st_eot``
     - in
     - 1
     - 1 for an end-of-tile marker, whose other ``st_`` fields are ignored
   * - ``st_x0``, ``st_y0``
     - in
     - 12 each
     - signed tile-local open point
   * - ``st_major_y``
     - in
     - 1
     - 1 when the major axis is y
   * - ``st_neg``
     - in
     - 1
     - 1 when the major step is -1
   * - ``st_step``
     - in
     - 10
     - signed Q.8 minor step
   * - ``st_n``
     - in
     - 7
     - samples N, 1 to 64
   * - ``st_w``
     - in
     - 16
     - weight w
   * - ``st_wy``, ``st_wcb``, ``st_wcr``
     - in
     - 26 each
     - weighted colour
   * - ``ro_valid``, ``ro_ready``
     - out, in
     - 1
     - readout handshake
   * - ``ro_data``
     - out
     - 40
     - ``{key, cr, cb, y}``
   * - ``ro_last``
     - out
     - 1
     - last of the slice's 512 pixels of a tile
   * - ``cfg_gate_off``
     - in
     - 1
     - static, 1 forces every clock gate of the slice open
   * - ``sts_busy``
     - out
     - 1
     - a streak, marker, sample or readout is in flight
   * - ``sts_clearing``
     - out
     - 1
     - reset or clear sweep in progress
   * - ``sts_sat``
     - out
     - 1
     - one-cycle pulse when a sum saturates
   * - ``scan_en``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - the slice's chains (``scan_out`` tied to 0 in the RTL)

Registers
---------

The register file is an AXI4-Lite slave on ``axil_clk`` with an 8-bit byte address and 32-bit data. Registers are word aligned, and address bits 1:0 are ignored. Bits that no field names read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 46 20

   * - Address
     - Name
     - Policy
     - Fields
     - Value after register-file reset
   * - 0x00
     - CTRL
     - RW
     - [0] ENABLE, the source stream is accepted. [1] GATE_OFF, every clock gate is forced open. ``s_axis_tready`` follows ENABLE 2 ``axil_clk`` cycles after the write's handshake.
     - 0
   * - 0x04
     - COMMIT
     - W1S
     - [0] GO. Writing 1 requests a commit. It reads 1 until the core takes the pending set, then 0. Writing 0 does nothing.
     - 1, whatever the core reset does
   * - 0x08
     - STATUS
     - RO
     - [0] BUSY, a beat, streak, sample or output pixel is held in the engine. [1] COMMIT_PENDING, equal to GO. [2] CLEARING, core reset or clear sweep in progress. [3] MAP_IDLE, source FIFO and mapper empty. [4] BLUR_ACTIVE, blur bit of the active set.
     - live
   * - 0x0C
     - TILES
     - RO
     - [31:0] output tiles whose last pixel has been accepted on the output stream since the last core reset, wrapping at 2^32
     - kept (0 after core reset)
   * - 0x10
     - ERR
     - W1C
     - [0] WFLOOR, [1] SAT, [2] STREAM
     - 0
   * - 0x14
     - IRQ_EN
     - RW
     - [2:0] one enable for each ERR bit, [3] enable of DONE.TILE
     - 0
   * - 0x18
     - P_CTRL
     - RW
     - [0] BLUR of the pending set
     - 0
   * - 0x1C
     - P_WFLOOR
     - RW
     - [31:0] W floor of the pending set, Q.28
     - 0x0010_0000
   * - 0x20 + 4k
     - P_A0 to P_A8
     - RW
     - open transform coefficient Ak of the pending set
     - A0 = A4 = 0x0010_0000, A8 = 0x1000_0000, others 0
   * - 0x44 + 4k
     - P_B0 to P_B8
     - RW
     - close transform coefficient Bk of the pending set
     - as P_A
   * - 0x68
     - DONE
     - W1C
     - [0] TILE, the last pixel of an output tile has been accepted on the output stream
     - 0
   * - 0x7C
     - ID
     - RO
     - [31:16] 0x4D42, [15:8] 1, the revision, [7:0] ``LANES``
     - 0x4D42_0104

Addresses 0x6C to 0x78 and 0x80 to 0xFC are unmapped. The pending defaults are the identity transform with blur off and a W floor of 1/256.

Release 1.2 differs from release 1.3 in three points only. Address 0x68 is unmapped there and answers SLVERR, IRQ_EN[3] reads 0 and ignores writes, and ID[15:8] reads 0. Software tells the two releases apart by ID[15:8]. Software written for release 1.2 must write 0 to IRQ_EN[3], as to every bit that no field names, or ``irq`` rises at the first finished tile of release 1.3 and stays high until DONE is cleared.

Access policies
~~~~~~~~~~~~~~~

The policies follow the register access policies described in the reference document Wishbone and APB use cases, section What APB Actually Costs A Peripheral Author, where a refused write is an error response of the peripheral's own choosing (section What Neither Bus Settles).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Policy
     - Behaviour
   * - RW
     - Read returns the value. A write changes the byte lanes whose ``wstrb`` bit is 1 and returns OKAY.
   * - RO
     - Read returns the value. Any write, whatever its strobes, returns SLVERR and changes nothing.
   * - W1C
     - Read returns the flags. A write clears every bit that is 1 in ``wdata`` and whose byte lane has its strobe set, and returns OKAY. The clear takes effect at the second ``clk`` edge after the next ``axil_clk`` edge after the one that takes the write. A flag set at an earlier edge is cleared, and a hardware set that lands at that edge wins over the clear.
   * - W1S
     - Read returns GO. A write with ``wstrb[0]`` = 1 and ``wdata[0]`` = 1 sets GO. Only the engine clears it. The write returns OKAY.
   * - unmapped
     - A read returns 0 with SLVERR. A write returns SLVERR and changes nothing.

The slave takes a write when ``s_axil_awvalid`` and ``s_axil_wvalid`` are both high, and it raises ``s_axil_awready`` and ``s_axil_wready`` together. It holds one write and one read outstanding at most, and takes the next one after the response handshake.

Coefficient sets and commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers P_CTRL, P_WFLOOR, P_A0 to P_A8 and P_B0 to P_B8 form the pending set, which software writes at any time. The mapper works from an active set held in core-clock registers, which software cannot read (STATUS.BLUR_ACTIVE aside). A commit is a copy. At the first start-of-field tile header that the mapper takes while GO is 1, the active set is loaded from the pending set, GO returns to 0, and the pending registers keep their values and read back as written. That tile and all later ones use the new set, and the beats ahead of it in the stream use the old one. The blur bit and the W floor are part of the set. They change only at such a header, and a field does not mix two settings.

Flags and interrupt
~~~~~~~~~~~~~~~~~~~

The flags are held in core-clock flops, where a one-cycle event cannot be missed, and ERR and DONE read them directly. WFLOOR is set by a pixel dropped at the W floor, SAT by a saturating sum and STREAM by a beat that breaks the beat rules. DONE.TILE is set in the core cycle in which the last pixel of an output tile is accepted on the output stream, which is the event that TILES counts. A flag stays set until software clears it or a register-file reset. ``irq`` is the OR over ERR & IRQ_EN[2:0] and DONE.TILE & IRQ_EN[3], registered on ``axil_clk``. It follows a flag set, a clear or an IRQ_EN write within 3 ``axil_clk`` cycles of the set or of the write's handshake.

STREAM is set by an event at the source port, so the W1C rule can be stated there too. A beat that breaks the beat rules and is taken up to and including the ``axil_clk`` edge that takes the clear is cleared with it, and one taken at any later ``clk`` edge leaves the flag set.

DONE.TILE is set by an event at the output port, so the W1C rule can be stated there. A tile whose last pixel is accepted up to and including the next ``axil_clk`` edge after the one that takes the clear is cleared with it, and a tile accepted at any later ``clk`` edge leaves the flag set. A clear of DONE reaches ``irq`` at the same edge as a clear of ERR.

Resets
------

``rst_n`` resets the core and ``axil_rst_n`` the register file. Both assert asynchronously and are released through synchronizers inside the engine, so either may be released at any time. ``rst_n`` must be held low for at least 8 ``clk`` cycles and ``axil_rst_n`` for at least 4 ``axil_clk`` cycles, which is the same time. Both resets are together when they are low over a common interval of at least 8 ``clk`` cycles. Lovat-MBE specification, section Resets, derives these lengths.

Resets that are low together for fewer than 8 ``clk`` cycles, a register-file reset that starts within 2 ``clk`` cycles after ``rst_n`` rises, or a core reset that starts within 5 ``axil_clk`` cycles after ``axil_rst_n`` rises either keep the active set or return it to its defaults (and BLUR_ACTIVE with it). Everything else is as for each reset alone. GO is 1 when a register-file reset ends, whatever the core reset does, and stays 1 until the mapper takes a start-of-field header.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - State
     - Core reset alone
     - Register-file reset alone
     - Both together
   * - CTRL
     - kept
     - 0
     - 0
   * - COMMIT.GO
     - kept (a pending commit stays pending)
     - 1
     - 1
   * - STATUS
     - BUSY 0, CLEARING 1 until the clear sweep ends, MAP_IDLE 1, BLUR_ACTIVE kept
     - live, COMMIT_PENDING 1, BLUR_ACTIVE kept
     - as core reset alone, BLUR_ACTIVE 0, COMMIT_PENDING 1
   * - TILES
     - 0
     - kept
     - 0
   * - ERR
     - kept
     - 0
     - 0
   * - DONE
     - kept
     - 0
     - 0
   * - IRQ_EN
     - kept
     - 0
     - 0
   * - pending set
     - kept
     - defaults
     - defaults
   * - active set
     - kept
     - kept, defaults loaded at the next start-of-field header
     - defaults
   * - ID
     - constant
     - constant
     - constant
   * - FIFO, mapper, slices, merge
     - emptied, then clear sweep
     - running
     - emptied, then clear sweep

A core reset in mid-traffic ends every tile in the engine, and none of them produces output, including an output tile that was partly sent. Such a tile does not set DONE, while a DONE set before the reset is kept (a last pixel accepted at the reset's first edges is treated in the table of transfers near a reset below). After the clear sweep, beats are discarded without an error up to the next tile header, so the rest of an interrupted source tile is dropped, and the next output tile starts with ``m_axis_tuser`` = 1. TILES counts from 0 again.

A register-file reset in mid-traffic clears ENABLE, so ``s_axis_tready`` falls and the rest of the stream waits at the port, while the work already accepted completes on the active set. An open tile stays open until software sets ENABLE again and its remaining beats arrive. A response that was outstanding on AXI4-Lite is not sent. The AXI4-Lite master must be reset with ``axil_rst_n``, as the protocol requires. The defaults take effect at the next start-of-field header unless software writes the pending set before it.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - During the reset and in the first cycle after it
     - Afterwards
   * - ``s_axis_tready``
     - 0 under a core reset, from the third ``clk`` edge after ``rst_n`` falls (the synchronizer and the first stage of the reset tree). A beat taken in those two cycles belongs to the interrupted tile and is dropped with it. Under a register-file reset it falls with ENABLE, within 5 ``axil_clk`` cycles of the assertion.
     - After a core reset, 0 until the clear sweep ends, then 1 if ENABLE is 1. The first beat can then be taken at the 136th ``clk`` edge after ``rst_n`` rises, or at the 137th where the release falls so close before an edge that the synchronizer takes it one edge later, which is 135 to about 136 cycles after the rise for a release at any phase. After a register-file reset, 0 until software sets ENABLE.
   * - ``m_axis_tvalid``
     - 0 under a core reset, from the third ``clk`` edge after ``rst_n`` falls. Unaffected by a register-file reset.
     - After a core reset, 0 until the first new output tile is ready.
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``, ``s_axil_rvalid``
     - 0 under a register-file reset from the third ``axil_clk`` edge after ``axil_rst_n`` falls, and in the first ``axil_clk`` cycle after it. Unaffected by a core reset.
     - A transfer presented from the first cycle after the reset is taken when the ready rises, at most 5 ``axil_clk`` cycles after ``axil_rst_n`` rises, and sees the reset values.
   * - ``irq``
     - 0 under a register-file reset. Unaffected by a core reset.
     - follows ERR, DONE and IRQ_EN

The register file remains available during a core reset. Its reads then show TILES = 0 and CLEARING = 1, and ERR and DONE can be read and cleared, since the flags are outside the core reset.

A reset can meet a transfer between the two clocks. Where it lands inside the transfer, the outcome is one of those below, and either is correct.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Transfer
     - Core reset alone
     - Register-file reset alone
   * - STATUS, TILES, ERR or DONE read
     - A read whose address is taken from the third ``clk`` edge after ``rst_n`` falls shows the core reset's values. An earlier one shows either those or the values before the reset.
     - The read gets no response.
   * - ERR or DONE clear
     - The clear takes effect, since the flags are outside the core reset.
     - The register is 0 either way.
   * - Commit, with its start-of-field header near the reset
     - Either GO is 0 and the new set is active, or GO stays 1 and the old set is active. A header taken after the reset commits.
     - GO is 1 and the set that was active, the new set or the defaults are active, or GO is 0 and the defaults are active. While GO is 1, the next start-of-field header commits the pending set.
   * - A beat that breaks the beat rules, taken just before the reset
     - A beat taken 2 or more ``clk`` cycles before ``rst_n`` falls sets STREAM, whatever the FIFO holds. One taken later sets it or not.
     - STREAM is 0 after the reset.
   * - The last pixel of an output tile, accepted near the reset
     - A last pixel accepted up to and including the first ``clk`` edge after ``rst_n`` falls sets DONE. One accepted at the second edge, the last at which ``m_axis_tvalid`` can still be high, does not.
     - DONE is 0 after the reset. The same holds for a last pixel accepted while ``axil_rst_n`` is low or at any ``clk`` edge up to and including the third ``axil_clk`` edge after it rises. One accepted at a later edge sets DONE.

With both resets together the outcome is that of the table of reset values above.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Requests
     - Outcome
   * - samples of several streaks on one destination pixel, in any cycle or order
     - each sum ends at min(total, 2^32 - 1), so the order is free. SAT is set if a sum saturated.
   * - two samples of one streak on one pixel
     - cannot occur, since the major coordinate changes at every sample
   * - lane update and readout on one entry
     - cannot occur, since they own different buffers
   * - AXI4-Lite read and write taken in the same cycle, same address
     - the write happens first and the read returns the new value, except for a clear of ERR or DONE (next row)
   * - read of ERR or DONE and a W1C clear of the same register taken in the same cycle
     - the read returns the flags before the clear, because the clear acts on ``clk`` after the read data has been sampled
   * - W1C clear and hardware set of one ERR or DONE bit in the same core cycle
     - the bit stays 1
   * - write to STATUS, TILES or ID
     - SLVERR, nothing changes
   * - read or write of an unmapped address
     - SLVERR, read data 0, nothing changes
   * - pending-set write while a commit is pending
     - the copy takes the values the pending registers hold in the cycle in which the mapper takes the start-of-field header. A write that lands later stays in the pending set for a later commit.
   * - GO written while GO is already 1
     - no effect, a single commit follows
   * - GO written in the cycle in which the pending set is taken
     - no effect, GO reads 0 afterwards and the copy holds every write that landed before it
   * - P_CTRL.BLUR or P_WFLOOR written in mid-field
     - no effect on the engine until a commit is taken at a start-of-field header
   * - CTRL.ENABLE cleared in mid-tile
     - ``s_axis_tready`` falls and the beats wait at the port. Work already accepted completes, and the open tile's output waits for its ``tlast``.
   * - tile header with ``sof`` = 1 while GO is 0
     - no change of set
   * - source beats during a core reset or the clear sweep
     - not accepted (``s_axis_tready`` = 0)
   * - a slice ready to swap buffers while its readout of the previous tile runs
     - the swap waits for the readout to finish
