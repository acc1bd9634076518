Lovat-MBE design review
=======================

The plan was reviewed against the requirements before design work began. Each finding below gives its failing case, its severity, the change that followed, the bench or flow run that covers it, and the outcome of that run with the run that gave it. A second review of the plan later found five further cases (S1 to S5). A third review read the change of the slice's clock tree to SLVT (R23) against the requirements and the plan, and found four cases (T1 to T4). A fourth review read release 1.2 as handed off and found four cases (U1 to U4), which release 1.3 answers. A fifth review read release 1.3's tile-done flag, its RTL patch and its tests, and found six cases (V1 to V6). A sixth review read release 1.3 as signed off, with the 1.55 GHz grade in view, and found three cases (W1 to W3), which the grade answers. A seventh review read the repairs of release 1.5 (the one-cycle run header with the shared run multipliers, the beat check at the port, GO after a register-file reset and the sustained full-load measurement) and found six cases (X1 to X6). Where a row names the specification or the interface, it means Lovat-MBE specification and Lovat-MBE interface.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 25 17 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - R1
     - A 1:1 layer with 16-sample 45-degree streaks sends 3,473 streaks for a tile's 32,768 in-tile samples, so one streak a cycle gives 9.4 updates a cycle, not 15.2.
     - serious
     - Full load is 45-degree 16-sample streaks inside their tile, at least 2,048 source pixels a tile and runs of at least 32. The specification states the 1:1 figure beside it.
     - workload (``FIGURE updates_per_cycle``), layer11
     - passes: 15.437 updates a cycle on the sustained run of 96 tiles of runs of 32 pixels, and 0.986 source pixels a cycle on the 1:1 layer (R39)
   * - R2
     - Eighteen coefficient writes take about 70 core cycles while tile headers reach the mapper through up to 3,072 beats of FIFO, so a tile can be mapped with half the new coefficients.
     - serious
     - Pending and active sets, a commit bit, the switch at the first start-of-field header after the commit, and a status bit.
     - commit
     - passes (R26)
   * - R3
     - At slope 3/4, slice 0 gets samples 0, 4, 8 and 12 on rows 0, 3, 6 and 9, all in bank 0, so the streak takes four cycles.
     - minor
     - The interface lists the cycles a streak takes by slope, and full load is fixed at 45 degrees.
     - slopes
     - passes, each slope's cycle count as the interface lists it (R26)
   * - R4
     - Three lanes need 170.7 entries a bank and 24 macros a slice.
     - minor
     - ``LANES`` is 1, 2 or 4, and the bank and entry maps hold for each of them.
     - first synthesis run record, which states the value chosen
     - ``LANES`` = 4 (R01)
   * - R5
     - The W-floor flag had two contradictory outcomes under each reset alone.
     - minor
     - The flags are clocked by ``clk`` and reset only from the register-file tree. The interface gives every register's outcome under each reset.
     - resets
     - passes, with the sweep of both resets over every transfer between the clocks (R14, R26)
   * - R6
     - An entry at 0xFFFF_FFF0 gets 0x20 and then 0x05 on the next cycle. The loop forwards the wrapped 0x10 and writes 0x15 over the saturated sum.
     - minor
     - A sticky carry rides with every in-flight sum, and the write saturates where it is set.
     - saturate
     - passes (R26)
   * - R7
     - Sixteen macros need 537.6 um of pin edge, and a slice of about 150 x 169 um has about 319 um of outer sides.
     - serious
     - Each bank's macros stand in a 134.4 um column, and the columns form two facing pairs with their lanes between them.
     - slice placement and global route (macro legality, overflow, layout picture)
     - routed with no overflow and no router violation, DRC clean at both levels (R20, R26)
   * - R8
     - In a 50 um spine a FIFO macro leaves a 16.75 um strip, near the 14 um tap limit, and stacking both macros takes 168 of 175 um.
     - serious
     - The spine is 85 um wide, with the macros side by side facing a 15 um strip.
     - top placement, tap cells checked
     - placed and routed, taps and placement pass sign-off (R26)
   * - R9
     - The macros alone draw 48 mW a slice, about 1.9 W/mm2, which left almost nothing of the top's former IR share for the cells. Two interleaved 50 um grids would also put bumps 35 um apart.
     - serious
     - The IR budget is shared as 2.0% top and 0.4% slice, the bumps form one 50 um checkerboard, and the grid is proven at about 3 W/mm2 first.
     - grid run at each level, sign-off IR check
     - drop 1.88% at the top and 0.28% in a slice at the workload's power, 2.09% at 1.25 times full load (R26)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 25 17 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - S1
     - Stream port registers are bounded only by a maximum insertion. At 0.46 ns against the neighbours' 0.64 ns every check passes, yet the compositor's hold fails by more than 0.1 ns and the input's setup margin falls from 0.389 to 0.209 ns.
     - serious
     - The chip's clock distribution pads the engine's clock pins by the neighbours' latency less the latency that the engine publishes for its stream port registers. Those registers must lie within a window around the neighbours' latency at SS and FF, derived in Lovat-MBE integration notes, section Stream clock latency.
     - latency check in sign-off (``make check-latency``), which also times the stream ports against the neighbours' clock at both edges, run R13
     - passes at SS and FF on the final layout (R13, R23, R26)
   * - S2
     - A register-file reset alone in mid-tile would return the coefficients in use to their defaults, and whether the rest of the field used the old or the default set was undefined.
     - serious
     - The active set is held in core-clock registers that neither reset alone clears. After a register-file reset the defaults are taken at the next start-of-field header.
     - resets, commit
     - passes (R26)
   * - S3
     - Blur switched on in mid-run continues the close sums from an earlier run, and a field mixes blurred and unblurred tiles.
     - serious
     - The blur bit and the W floor belong to the committed set and change only at a start-of-field header.
     - commit, bluroff
     - passes (R26)
   * - S4
     - After a core reset in mid-tile, the rest of the source tile arrives without its headers, and one design outputs a full tile of wrong data where another outputs none.
     - serious
     - After a core reset, beats are discarded up to the next tile header, interrupted tiles produce no output, and the next output tile starts with ``m_axis_tuser``.
     - resets
     - passes (R26)
   * - S5
     - A commit read as a bank swap leaves stale coefficients in the pending bank after a partial update, such as a pan that changes only A2 and A5.
     - serious
     - A commit is a copy. The pending registers keep their values and read back as written.
     - commit (its third field follows a pan that rewrites only A2 and A5), regs
     - passes (R26)

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 25 17 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - T1
     - With the slice's shorter tree the top's tree builder clocked the two FIFO macros at 292.7 ps at SS, against 439.3 ps at the latest slice register. Skew over every core-clock sink was 146.6 ps, over the engine's 120 ps, while the flat check judged only the sinks behind the engine gate (55.7 ps).
     - serious
     - The top's clock tree step moves each FIFO macro's clock pin to the nearest register leaf that arrives near the mean, and the flat check judges the engine's skew over every core-clock sink.
     - flat timing, whose selftest now also fails on a 20 ps skew limit
     - 58.8 ps at SS, 51.8 ps at TT, 54.7 ps at FF (R25, R26)
   * - T2
     - SLVT and LVT scale differently between corners: the slice's tree is 0.64 times as long at FF as at SS, the top's 0.61. Skew between the top's and the slices' registers then moves with the corner, and the flat check ran at SS and FF only.
     - minor
     - Flat timing also runs at TT, with hold and the tree limits judged there.
     - flat timing at SS, TT and FF
     - hold +16.8 ps and skew 51.8 ps at TT (R25, R26)
   * - T3
     - The neighbours' latency at FF is taken from the engine's own ratio of FF to SS latency, which is that of the top's LVT tree. A neighbour whose tree scales like the slice's SLVT tree would sit near the edge of the FF window.
     - minor
     - The integration notes give the range of neighbours' latency at FF that the window accepts with the published padding, for the chip team to confirm against.
     - latency check
     - 361 to 419 ps at FF, against 391 ps assumed (R25, R26)
   * - T4
     - The integration notes did not say that the slice's netlist and GDS hold SLVT cells, stated the FF delay of the hand-off views as at most 0.61 times SS where it is now up to 0.62, and rounded the range of neighbours' latency less padding outward.
     - minor
     - Notes corrected.
     - integration notes
     - corrected (R26)

Fourth review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 25 17 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - U1
     - The idle power figure rests on a window in which 82.39% of net time is X and is counted as steady. A clock net or clock-gate enable in X there would hide the switching that the idle budget is about, and an engine reset into a known state is not the state that software leaves it in.
     - minor
     - The power check classes the nets of both levels (clock nets, clock-gate enables, register outputs, others), reports each class's X time for every window, and fails where any clock net or enable has X time in an idle window. A second idle window, ``idle_layer``, follows a drained layer with the registers loaded, and the 15% budget is judged on the higher of the two.
     - power check and its X selftest
     - no clock net or enable in X in either window; idle 1.12%, after a layer 1.15% and judged (R29); changed engine 1.14% and 1.17% (R30)
   * - U2
     - R07 says that the idle power check sees the three power-only mutants of the clock-gate enables, but no run showed it. The lane 1 mutant in fact costs no idle power, since its slice gate is closed at idle.
     - minor
     - The bench counts, at the clock gate's model, every gate whose enable is high or unknown in each cycle of the idle windows and fails on any. Each mutant is kept as a patch, and ``make check-gate-mutants`` applies it to a copy of the RTL and requires a failing run.
     - ``idle``, ``idle_layer``, ``make check-gate-mutants``
     - 3 of 3 mutants caught; the sign-off command's mutation check builds the bench with its own cell model and still cannot see them (R28)
   * - U3
     - The reset tests leave out a register-file reset followed by a core reset from a random start state.
     - minor
     - ``reset_start`` takes the order ``rf_first``, with the outcome of the interface's section Resets applied in turn.
     - ``make sim-reset-start``, seeds 7 and 8
     - passes; a scratch mutant in which the core reset acknowledges a pending commit fails it (R28)
   * - U4
     - The top's constraints set no clock path slew limit, and its tree reaches 69.5 ps at ``clockgate$_562/CLK`` at SS (37 pins over 60 ps), where the slice holds 60 ps.
     - minor
     - The changed engine's constraints give the top the slice's 60 ps on every clock. The ECO sizes five leaf buffers, splits one leaf and adds two series buffers on the top's clock nets, and the clock report holds each level to its own constraints' limit at every corner and mode and fails ``make signoff`` where a pin is over.
     - clock report, whose selftest fails on the released top under the changed constraints
     - worst 59.3 ps at SS, no pin over 60 ps at any corner or mode (R30)

Fifth review
------------

The edges below are ``clk`` edges. A0 is the ``axil_clk`` edge at which the slave takes a write, and K0 the first ``clk`` edge after ``rst_n`` falls.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 25 17 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - V1
     - A read of DONE and a clear of DONE taken in the same cycle: the read data is sampled at A0+4, the edge at which the clear lands, so the read returns 1, where the interface said that a read taken with a write returns the new value. ERR of release 1.2 behaves the same.
     - serious
     - The interface states the outcome: a read taken with a W1C clear of ERR or DONE returns the flags before the clear. The RTL is unchanged, so release 1.2's ERR keeps its behaviour.
     - ``regs`` run of the changed engine (R30)
     - passes; fails on a copy that reads DONE or ERR from its next state (R30)
   * - V2
     - A core reset with a tile's last pixel held at the output: the pixel can still be accepted at K1, where ``m_axis_tvalid`` falls, and the receiver has a whole tile, but ``tile_done`` is already in reset, so DONE stays 0. The interface said that such a tile never has its last pixel accepted.
     - serious
     - The interface states the outcome at each edge: a last pixel accepted up to the first ``clk`` edge after ``rst_n`` falls sets DONE, one accepted at the second edge does not.
     - ``resets`` run of the changed engine (R30)
     - passes; fails on a copy whose ``tile_done`` has no reset (R30)
   * - V3
     - A last pixel accepted in the first ``clk`` edges after ``axil_rst_n`` rises leaves DONE at 0, because the register-file reset holds DONE until the third ``axil_clk`` edge after the rise. The interface named only a pixel accepted while ``axil_rst_n`` is low.
     - minor
     - The interface gives the boundary at the third ``axil_clk`` edge after the rise.
     - ``resets`` run of the changed engine (R30)
     - passes with the reset asserted in either half of ``axil_clk``; fails on copies that release DONE one ``clk`` early or late (R30)
   * - V4
     - The plan's table of register-file reset edges said that the error flags see the reset half an ``axil_clk`` cycle before the register-file flops. They see it at the same edge.
     - minor
     - Plan corrected. The 4-cycle minimum length holds.
     - plan
     - corrected
   * - V5
     - Software written for release 1.2 that writes IRQ_EN = 0xFFFF_FFFF leaves ``irq`` high from the first finished tile of release 1.3 onward, since it never clears DONE.
     - minor
     - The interface says that such software must write 0 to IRQ_EN[3], as to every bit that no field names.
     - interface
     - stated
   * - V6
     - The tests of the change read no DONE after both resets together or the two-phase register-file resets, had no DONE clear in flight across either reset, and placed no handshake at the cases of V1 to V3.
     - minor
     - The changed engine's bench reads DONE after every reset, adds a DONE clear to the reset crossings and places the cases of V1 to V3.
     - ``regs`` and ``resets`` runs of the changed engine (R30)
     - passes, with ``reset_start`` seeds 1 to 8; each new check fails on a copy of the RTL broken for it (R30)

Sixth review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 25 17 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - W1
     - ECO 1's clock path slew repair put a buffer in series on the top's 156 um root wire and moved every core-clock sink by about 10 ps, so the published stream port latency moved from 360 to 367 ps at SS and the chip's padding with it. Release 1.2's top tree had been built with no slew limit, and the ECO paid for it.
     - serious
     - In the grade the top's constraints carry the 60 ps clock path limit from the start, and the tree is built to it with no repair after the clock tree stage. The root wire is planned: the tree builder puts a BUFx12f at the ``clk`` pin, whose outside driver is a BUFx4, and one about every 80 um up the spine to the engine's clock gate at the die centre, and every net above the leaves is routed on M6 and M7, the signal layers with the least resistance. A bound on the distance between tree buffers was tried and dropped, since it moved the first buffer 42 um from the pin. The FIFO macros' 25 fF clock pins get a BUFx12f of their own at the registers' level of the tree, since on a shared leaf they took its slew to 73 ps. The clock report gives the worst slew at each level of each tree.
     - ``make -f g1550.mk g1550-checks`` (clock reports at both levels, each mode and corner); R35, R37
     - top 52.3 ps at SS, root levels 18.9, 32.3 and 32.4 ps; ``axil_clk`` 49.9 ps; slice 50.6 ps (R37; 50.0 ps at the top in R35)
   * - W2
     - ECO 1 repaired hold at SS alone, and the engine's smallest margin, 4.1 ps at FF in flat timing, is on a new scan link. A flat margin of a few ps leaves nothing for the 4 to 6 ps by which flat timing reads hold tighter than a level's own timing.
     - minor
     - The grade's layouts repair hold at the slow and the fast corner at each level, with a margin of 10 ps in the slice and 20 ps at the top. The top's margin is wider because its own timing counts the register interface's outputs in the shift mode from the mean arrival of its own registers, which flat timing counts from every register of the engine, some 12 ps later at FF; with 10 ps those outputs held by -2.5 ps flat.
     - flat timing of both modes at SS, TT and FF; R35, R37
     - smallest flat hold margins on the final layouts: +26.3 ps at SS (scan link into ``u_slice2/u_readout.u_div.remainder_q[3][9]``), +16.3 ps at TT (scan link into ``u_slice2/u_readout.u_div.remainder_q[1][8]``), +9.2 ps at FF in the functional mode (scan link into ``u_slice0/u_rast.sample_x_q[15][4]``) and +7.5 ps at FF in the shift mode at the output ``s_axil_bresp[0]``; the slice's own sign-off reads +8.9 ps and the top's +10.7 ps at FF (R37)
   * - W3
     - Faster clocks raise the engine's power, and the top's drop at the workload's power was 1.88% against the locked 2.0% in release 1.3, so the grade's some 11% more power would take it over.
     - serious
     - M7 stands four times as dense over the slices, where the top routes no signal on M7, and joins the M8 straps there. In the grid run at the grade's full load the drop to the slices' pins fell from 2.04% to 1.58% of 0.63 V. The grade's drops at both levels, at the workload's power and at 1.25 times full load, are recorded with the drop map.
     - the sign-off command's drop check at both levels; ``make -f g1550.mk g1550-checks`` (drop map); R35, R36, R37, R38
     - at 1.25 times full load VDD 1.51% and VSS 1.62% against 3%; at the workload's power slice 0.26% against 0.4% (R37) and top VDD 1.58% and VSS 1.61% against 2.0% on the final layout (R38); every margin exceeds 10% of its limit; the top's worst drop lies where the analysis feeds the south slices' supply pins, and the slice's at two clock leaf buffers of its lane columns

Seventh review
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 25 17 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - X1
     - With STREAM set by an event at the source port, a bad beat taken near the ``axil_clk`` edge that takes a clear of ERR could end either way, since the interface gave only "within 4 cycles" for the set.
     - minor
     - The interface gives the set at the third ``clk`` edge after the handshake and the W1C rule at the source port, as for DONE at the output port: a beat taken up to and including the edge that takes the clear is cleared with it.
     - ``errors`` run (a bad beat at 15 placements around the edge that takes a clear of ERR.STREAM, with ``irq``)
     - passes; fails on copies of the RTL whose stream error reaches ERR one cycle later or earlier (R39)
   * - X2
     - A register-file reset in mid-traffic lets the mapper take a start-of-field header before software can read GO, which then reads 0 with the defaults active, against "GO reads 1 after every register-file reset".
     - minor
     - GO is 1 when the reset ends, whatever the core reset does, and stays 1 until the mapper takes a start-of-field header.
     - ``resets`` run (GO after a core reset 3 or 4 cycles behind the register-file reset's release, and the transfers near a reset)
     - passes; fails on release 1.3's RTL (R39)
   * - X3
     - The clock gating table gave only the core reset as a reason for the engine gate to open, and the register-file reset's edge table left out the commit acknowledge behind that gate.
     - minor
     - Both tables name them. The acknowledge is reset at register edge 4, through the gate that the core-clock copy opens one ``clk`` cycle before.
     - ``reset_start`` seeds 1 to 8 from random flop values, and the four-state reset check
     - passes (R39)
   * - X4
     - At 2,122 cycles a tile against 2,113 source beats, 96 tiles raise the FIFO to 142 of its 512 words, and the power window ended 854 cycles after the last source beat.
     - minor
     - The window ends at the last output beat of the last-but-one tile or the last source beat, whichever comes first, and the plan gives the fill: about 340 tiles at full load. The rate is measured over a window that the engine sets, so the run does not need a full FIFO.
     - ``workload`` run
     - 15.437 updates a cycle; window 4,842.8 to 144,102.5 ns (R39)
   * - X5
     - An empty run that ends a tile costs one cycle, not two, and a discarded beat with ``tlast`` reaches the FIFO as an empty run header, against "only beats that pass the beat rules reach the FIFO".
     - minor
     - The plan gives both, and the two-cycle cost only for an empty run followed by a run header.
     - ``errors`` run (discarded beats with ``tlast``), and the ``headers`` case in the ``commit`` run, with 1,280 run headers directly behind another
     - passes; the ``headers`` case fails on a copy of the RTL without the wait (R39)
   * - X6
     - With the close datapath a stage later, a start-of-field header with a commit pending must wait for every token that still reads the old set, which the plan did not say.
     - minor
     - The plan states the wait, up to 9 cycles once a field.
     - ``commit`` run
     - passes (R39)
