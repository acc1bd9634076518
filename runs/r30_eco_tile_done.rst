R30 ECO 1, the tile-done flag on the released top
=================================================

Release 1.2 was changed for the first time after hand-off. The engine gets the tile-done flag DONE with its interrupt enable IRQ_EN[3] and the revision 1 in ID[15:8] (Lovat-MBE interface, section Registers). The change is an ECO on the released routed top, and the frozen sources still rebuild release 1.2's databases. The RTL, bench and constraint changes are the patches in ``eco/``, which ``make eco-source`` applies to a copy. The slice is reused as released.

Tests first
-----------

The interface was changed first, and the bench's tests of each point were written from it before the RTL patch existed, by an engineer who did not write the RTL. They are three tasks in ``eco/bench.patch``: ``test_done`` (DONE set exactly when a tile's last pixel is accepted, against TILES and the output handshake, W1C with each strobe and data case, a sweep of 15 alignments of the last pixel against a clear, and a DONE clear reaching ``irq`` at the same edge as an ERR clear), ``test_done_irq`` (ID, IRQ_EN[3] readback, ``irq`` for all 16 enables with each combination of DONE and ERR.STREAM) and ``test_done_resets`` (DONE kept and clearable under a core reset, a tile cut by a core reset setting nothing, DONE cleared by a register-file reset, and a last pixel at each reset's edges). The sign-off command's design check allows at most 12 bench runs, so they run inside the changed engine's ``regs`` and ``resets`` runs and can be run alone by their own names. On release 1.2's RTL each fails at its first check::

  BENCH FAIL done: read of DONE answered 10 (cycle 177)
  BENCH FAIL done_irq: ID reads 4d420004, expected 4d42 in [31:16], 1 in [15:8] and 4 in [7:0]
  BENCH FAIL done_resets: read of DONE answered 10 (cycle 2305)

and on the patched RTL all three pass (37,131, 4,301 and 17,644 checks), as does every run of the base bench. The interface did not at first say in which cycle a W1C clear acts, so the set-wins rule could not be tested. It now states that the clear acts in the core cycle after the next ``axil_clk`` edge after the one that takes the write. That figure was read from the patched RTL, and the same timing holds for ERR in release 1.2 (an ERR clear lowers ``irq`` 8 ``clk`` edges after the write in both). From the ports, a set that wins cannot be told apart from a clear that lands one cycle earlier, so the sweep holds the stated rule but does not prove the set-wins property alone.

A review of the change (the fifth in Lovat-MBE design review) found that a read of DONE or ERR taken with its clear returns the flags before the clear, which the interface had stated the other way, and that the last pixel of a tile at the edges of either reset had no stated or tested outcome. The interface now states each outcome, and the bench tests them: the read with its clear for DONE and ERR, the last pixel at the first and second ``clk`` edges of a core reset and around the third ``axil_clk`` edge of a register-file release (with the reset in either half of ``axil_clk``), DONE read after every reset including ``reset_start``, and a DONE clear in flight at each cycle of either reset. Each new check was seen to fail on a copy of the patched RTL broken for it, for example::

  a read of DONE taken with its clear returned 00000000, expected the flags before the clear, 00000001 (cycle 92911)
  1 placements of the last pixel against a core reset gave the wrong DONE

With them, the changed engine's ``regs`` run makes 76,419 checks in 98,841 cycles and its ``resets`` run 205,681 checks in 280,707 cycles, and ``reset_start`` passes at seeds 1 to 8.

Method
------

The patched top is synthesized from the copy (``make eco-synth``). Synthesis numbers its cells afresh and restructures logic that did not change, and the released layout's repairs have remapped some of its logic too, so nets cannot be paired by structure. ``scripts/eco_cones.py`` therefore pairs registers, clock gates and blocks by name and compares each register's next state, its data input under its clock gates' enables, as a function of the registers, ports and blocks that drive it, over 1,024 random patterns. Eleven endpoints differ: the five new flops (DONE, the two stages that take its clear into the core clock, the clear toggle and IRQ_EN[3]) and six changed registers (``irq``, ``s_axil_rdata[0]``, ``[3]`` and ``[8]``, ``s_axil_rresp[1]`` and ``s_axil_bresp[1]``). Their cones are copied from the new netlist. A gate of a cone is replaced by a released net only where a second pattern set agrees and the two nets are equal exactly over the inputs of their cones (up to 16 of them). Two nets that agreed on both pattern sets failed the exact test and were copied instead; one of them, a reset net that a remapped gate had merged with a rarely true commit term, had made the first trial fail the equivalence check.

``flow/scripts/eco_top.tcl`` then works on the released ``6_final.odb`` with its parasitics and the changed constraints. It removes the fillers, adds the 5 scan flops on the clock leaves of neighbours with the same clock and enable, adds 91 gates, rewires the six changed registers, cuts the new flops into the top chains next to the nearest chained flop, and removes the 54 cells that lost their loads (the old cones and the hold buffers of the four cut chain links). With every released cell LOCKED, only the new cells are legalized. The clock path slew repair (``flow/scripts/eco_clock_slew.tcl``) and a setup and hold repair follow, then the changed nets' wires are destroyed, routed again incrementally and filled. The top's own final steps write DEF, GDS, netlist and SPEF as the flow variant ``eco``. The stage takes about 2 minutes, and the whole ECO from the patched sources about 4.

Clock path slew
---------------

The changed top's constraints limit the clock path slew to 60 ps, the slice's figure. The released top missed it at 37 pins at SS (69.5 ps at ``clockgate$_562/CLK``), and the new flops put 3 more loads on ``clknet_leaf_19_clk``. The repair sized up five leaf buffers, split the loads of ``clkbuf_leaf_3__010614_`` with a copy of it, and put a buffer in series on the 156 um root wire ``clknet_0_clk`` and on the gated net ``_010616_``::

  eco clock slew: round 1, 50 pins over 60 ps on 7 of 1998 clock nets
  eco clock slew: round 2, 0 pins over 60 ps on 0 of 2001 clock nets

The series buffer on the root and the larger leaves move the core-clock sinks by about 10 ps at SS (9.7 ps at the stream port registers, 3.8 ps at FF), so the changed top publishes its own stream port latency (367 ps at SS and 222 ps at FF, with allowances of 84 and 82 ps at SS and 44 and 39 ps at FF, set in ``eco.mk``).

Results
-------

The figures come from the ECO on the databases of release 1.2 (the build of R26, which a clean checkout rebuilds exactly), and from the sign-off command's ECO configuration (``signoff/lovat_mbe_eco.toml``) run on it. Power and drop figures rest on the fake SRAM views and are estimates.

==========================================  ==========================  ==========================
Figure                                      Release 1.2 (R26, R29)      Changed engine
==========================================  ==========================  ==========================
cells added / removed / resized / moved     n/a                         104 / 54 / 5 / 1
nets rerouted                               n/a                         379
router violations, antenna violations       0, 0                        0, 0
sign-off setup / hold, top                  +35.9 / +9.8 ps             +35.8 / +6.4 ps
flat setup at SS                            +18.4 ps                    +18.4 ps
flat hold at SS / TT / FF                   +25.2 / +16.8 / +8.8 ps     +16.4 / +9.1 / +4.1 ps
insertion at SS, every core-clock sink      379 to 438 ps               389.0 to 448.8 ps
engine skew at SS / FF                      58.8 / 54.7 ps              59.8 / 54.7 ps
top clock path slew at SS, worst            69.5 ps, 37 pins over 60    59.3 ps, none over 60
stream port registers at SS                 336.4 to 371.1 ps           346.1 to 380.8 ps
stream port registers at FF                 203.3 to 228.8 ps           207.1 to 232.5 ps
idle power (idle / idle_layer)              1.12% / 1.15%               1.14% / 1.17%
blur-off power                              39.52%                      39.54%
drop at 1.25 times full load, VDD / VSS     1.87% / 2.09%               1.87% / 2.09%
SLVT share, flops behind gates              2.82%, 99.81%               2.82%, 99.80%
top scan chains                             4, up to 2,479 flops        4, up to 2,481 flops
==========================================  ==========================  ==========================

The frozen check holds pins, pin order, outline and placement to the released DEF. Its placement item lists the 54 removed cells and the sized leaf buffer ``clkbuf_leaf_3__010614_``, which legalization moved by about 2 um, and the configuration names each of them under ``except`` with the reason. The goals bound the frozen figures at 150 cells added, 80 removed, 20 resized, 5 moved and 500 nets rerouted. The equivalence check proves the routed netlist equal to the changed engine's netlist, register by register.

The hold margin of the new scan links is the smallest in the engine: the link from DONE into ``u_mapper.tk_data[21][2]`` holds by 4.1 ps at FF in the flat check, against 8.8 ps for the worst path of release 1.2. The stage repairs hold at SS only, with a margin of 5 ps. All own checks pass on the changed engine (``make eco-checks``): flat timing in both modes at SS, TT and FF, the latency window, the clock report with its slew limit, the SLVT and gating shares, idle and blur-off power with the X rule, the drop map, the four-state reset check, the scan shift through all 36 chains and the floorplan and scan targets.

The whole run R31 repeated these figures from a clean checkout, and R32 records the changed top's release run and the recording of its figures.
