R13 Latency window of the stream ports
======================================

Sign-off counts the stream port budgets from the mean clock arrival over all of the engine's registers, so it times the ports as if the transform unit and the compositor took the clock together with the engine. They take it at 0.640 ns at SS, while the engine's stream port registers take it between 327.5 and 368.9 ps. Timed against a clock at the neighbours' latency, the engine as built misses input setup by 192 ps at SS and output hold by 148 ps at SS and 114 ps at FF (case S1 of the second design review).

The engine's tree is left as built. The chip's clock distribution pads both clock pins by the neighbours' latency less the published latency of the engine's stream port registers, and those registers must lie within a window around the neighbours' latency. Lovat-MBE integration notes, section Stream clock latency, derives the window from the slack of the port paths at zero offset and gives every figure. ``make check-latency`` reads the latency of each of the 161 registers and clock gates on a stream port path in the flat routed engine, one corner a run, and fails when one lies outside the window. It then times the stream ports against a virtual clock with the stream port delays of the constraints, whose latency puts first the latest register on the late edge and then the earliest register on the early edge. It fails on a negative slack, and on allowances larger than the slacks at zero offset. The check is part of ``make signoff``, and the open item ``stream_port_latency_window`` is taken out of ``signoff/pending``.

Both corners pass in about 25 s together. From the SS and FF logs::

  latency slow: all 161, mean 355.3 ps, earliest 327.5 ps (clockgate$_1652), latest 368.9 ps (u_axis_in.s_axis_tready$_SDFF_PP0_)
  latency slow: window 271.0 to 436.0 ps (published 355 ps, 84 ps before, 81 ps after)
  latency slow: the port paths allow 84.97 ps before and 81.82 ps after the neighbours
  latency slow: pass
  latency fast: all 161, mean 216.0 ps, earliest 198.1 ps (clockgate$_1652), latest 225.4 ps (u_axis_in.write_slot$_SDFF_PP0_)
  latency fast: window 154.0 to 259.0 ps (published 216 ps, 62 ps before, 43 ps after)
  latency fast: the port paths allow 62.49 ps before and 43.84 ps after the neighbours
  latency fast: pass

The worst slack of each check on the stream ports, in ps, without padding (neighbours at 640 ps at SS and 389 ps at FF) and with the padding of the integration notes (neighbours at the published latency):

==============  ===============  ===========  ===============  ===========
Check           SS, no padding   SS, padded   FF, no padding   FF, padded
==============  ===============  ===========  ===============  ===========
input setup     -192.2           +92.8        +48.5            +221.5
input hold      +358.7           +73.7        +210.6           +37.6
output setup    +368.6           +83.6        +389.8           +216.8
output hold     -147.5           +137.5       -113.8           +59.2
==============  ===============  ===========  ===============  ===========

At the edges of the window every check still holds. The smallest slacks are input hold on ``u_axis_in.entry[1][8]`` at the late edge (+6.7 ps at SS, +4.0 ps at FF) and output hold on ``u_merge.m_axis_tdata[20]`` at the early edge at FF (+15.1 ps).

======  ==============  =====  ============  ==========  ============  ===========
Corner  Neighbours at   Edge   Input setup   Input hold  Output setup  Output hold
======  ==============  =====  ============  ==========  ============  ===========
SS      287.9 ps        late   +159.8        +6.7        +16.6         +204.5
SS      411.5 ps        early  +36.3         +130.2      +140.1        +81.0
FF      182.4 ps        late   +255.2        +4.0        +183.2        +92.8
FF      260.1 ps        early  +177.4        +81.7       +260.9        +15.1
======  ==============  =====  ============  ==========  ============  ===========

The check was seen to fail on two bad inputs. ``make check-latency-selftest`` gives it a window around 640 ps at SS, as for a chip that does not pad the engine's clock, and it ends with ``FAIL latency slow: 161 of 161 registers outside the window``. A window at FF with 50 ps after the neighbours instead of 43 ends with ``FAIL latency fast: input_hold at the late edge, window wider than the port paths allow``, with input hold at -3.0 ps.

The neighbours' latency at FF is an assumption until the chip team gives it. The variation of the padding itself, the typical corner and the register interface against the AXI4-Lite master, whose clock is padded with ``clk``, are not checked. The hand-off Liberty does not state the published latencies, and its ``clk`` pin gives the range of the clock tree over all registers. 
Final layout
------------

The engine's layout was rebuilt after the reset fix of R14, which adds one gate at the engine's clock gate. On that layout (the CI build of commit 286d266, equal to the whole run's) the check failed with the figures above, as it must when the layout moves the stream port registers:

::

  latency slow: input setup slack at zero offset 53.3 ps (u_axis_in.write_slot$_SDFF_PP0_)
  latency slow: the port paths allow 53.26 ps before and 83.11 ps after the neighbours
  FAIL latency slow: window wider than the port paths allow

The input setup path into ``u_axis_in.write_slot`` had lost 32 ps at SS. The published figures were set again from that layout, and the check passed:

======  ==========  ======  =====  ===================  ================================
Corner  Published   Before  After  Window from ``clk``  Registers
======  ==========  ======  =====  ===================  ================================
SS      353 ps      53 ps   83 ps  300 to 436 ps        317.7 to 369.5 ps (mean 353.4)
FF      218 ps      64 ps   46 ps  154 to 264 ps        192.5 to 232.1 ps (mean 217.7)
======  ==========  ======  =====  ===================  ================================

At the edges of the new window the smallest slacks are input hold at the late edge (+8.0 ps at SS, +4.3 ps at FF), output setup at the late edge at SS (+20.2 ps) and output hold at the early edge at FF (+16.2 ps). The neighbours' latency at FF is now taken as 395 ps (640 ps times 218/353), and the padding as 287 ps at SS and 177 ps at FF.
