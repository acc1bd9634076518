R15 Flat timing in both modes, and clock slew at both levels
============================================================

The flat check (``make flat-timing``) now times the engine as one design in the functional and the shift mode, at SS and at FF. Each mode and corner runs in a session of its own that loads only that corner's libraries, the routed top netlist and parasitics, and the slice netlist and parasitics once for each of the four instances. The constraints of the mode supply the 5% derates and the uncertainty of 21 ps for setup and 8 ps for hold, and the register files take the 10% derate of the slice's own constraints. Setup is judged at SS, hold at SS and FF, and the insertion and skew limits in the functional mode. A session fails when its constraints define other clocks than its mode has, when a clock has no timed path, when no slack is computed, or when it ends without its pass line, which make requires.

``make flat-timing-selftest`` gives the check two bad inputs and passes only when both fail. With the core period cut to 650 ps (axil_clk to 1300 ps) the functional session at SS ends with ``setup WNS -52.3 ps`` and ``FAIL (setup)``. With the shift mode's constraints in the functional session it ends with ``FAIL (clocks scan_clk, expected axil_clk core_clk)``. The selftest takes about 20 s.

Results
-------

Slack is in ps. Setup at FF is reported and not judged.

=====  ======  ==========  =========  =========  =========
Mode   Corner  Setup WNS   Setup TNS  Hold WNS   Hold TNS
=====  ======  ==========  =========  =========  =========
func   SS      +6.7        0          +28.4      0
func   FF      +186.0      0          +8.7       0
shift  SS      +696.8      0          +28.4      0
shift  FF      +703.0      0          +7.8       0
=====  ======  ==========  =========  =========  =========

In the shift mode the worst setup slack belongs to the reset ports' bound of one core period. The scan_clk group itself has +6384.5 ps at SS and +6696.1 ps at FF, on scan inputs that arrive 3000 ps after the edge.

The clock tree is the same in both modes. The limits are 640 ps of insertion, 120 ps of skew across the engine and 60 ps within a slice.

======  =======================  ============  =====================
Corner  Insertion (ps)           Engine skew   Largest slice skew
======  =======================  ============  =====================
SS      376.7 to 432.4           55.7 ps       21.3 ps
FF      225.9 to 264.8           38.9 ps       14.3 ps
======  =======================  ============  =====================

All 36,005 core clock sinks are reached, 130 of them memory clock pins.

Worst paths
-----------

Setup at SS is limited inside the slices, by the same path in all four copies:

::

  u_slice0/u_readout.u_div.remainder_q[7][25]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1061.17 1054.45    6.72 (MET)
  u_slice1/u_readout.u_div.remainder_q[7][25]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1061.69 1054.97    6.72 (MET)

It runs from ``remainder_q[6][3]`` to ``remainder_q[7][25]`` of the readout divider, one step of its restoring division, which subtracts the weight from the shifted remainder and keeps the difference where it is not negative. Of its 709 ps, 547.8 ps are cell delay in 18 stages, ten of them through ``FAx1`` full adders (nine carry outputs in a ripple and one sum) with output slews of 44 to 85 ps. Wire delay is 18.1 ps. The rest is the flop's clock to output (69.0 ps), setup (35.3 ps), uncertainty (21.0 ps) and 11.1 ps of skew against the path. The launch and capture clocks share the tree down to ``u_slice0/clkbuf_2_1__f__02785_`` behind the readout gate, and the reconvergence credit of 52.0 ps removes the derate on that common part:

::

                22.3    0.7  419.6 ^ u_slice0/u_readout.u_div.remainder_q[6][3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                19.6    0.8 1065.5 ^ u_slice0/u_readout.u_div.remainder_q[7][25]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                      -21.0 1044.5   clock uncertainty
                       52.0 1096.5   clock reconvergence pessimism
                      -35.3 1061.2   library setup time

Endpoints with less than 20 ps of setup slack number 64 in each slice and 6 in the mapper. The slice's endpoints are the divider's remainders, the rasterizer's sample coordinates (``u_rast.sample_x_q``, ``sample_y_q``) and the lane sums (``g_lane[*].u_lane.sum_q[2]``). On average the worst path into each of their registers holds 503 ps of cell delay, 20 ps of inserted buffers, 30 ps of wire and 18 ps of skew against them. The lane sum path (``select_l2_q[2]`` to ``sum_q[2][31]``, +7.4 ps) is the accumulate loop of one select and one 32-bit add, and it loses 26.0 ps to skew. The rasterizer path (``step_q`` to ``sample_y_q[13][12]``, +7.7 ps) loses 25.2 ps. The worst top path is in the mapper (``u_open.u_recip.recip[2]`` to ``u_open.x_high_part_q[0][24]``, +16.5 ps), with 30.5 ps of skew against it. The worst paths across the slice boundary have more room: +48.6 ps from ``ro_valid`` into the merge, +77.0 ps from the status outputs into the engine gate's enable register (``engine_on``) and +82.8 ps from the broadcast into a slice's streak buffer (``buffer_q``).

Hold at FF is limited in the functional mode by a direct scan connection inside the divider, ``weight_q[6][16]`` to ``remainder_q[6][22]/SI`` (+8.7 ps in every slice). The capture clock arrives 5.8 ps late once the reconvergence credit is taken. In the shift mode the worst hold is on the AXI4-Lite read data outputs (``s_axil_rdata[30]`` at +7.8 ps), whose outside hold is referred to the mean clock arrival. At SS the worst hold is +28.4 ps in both modes, on scan inputs in the mapper's reciprocal unit.

Margin
------

The slice's own slack check on the same layout gives +6.7 ps, the same as the flat check. The top's tree is common to launch and capture of every path within a slice, so it costs no slack there, and no path across the slice boundary is near the limit. The margin holds as long as the slice's layout holds it.

The worst paths are bound by cells, with wire at 2 to 5% of the period. The library has a single full adder (``FAx1``), so the divider step can only gain by a faster subtract structure from synthesis or by splitting the step over two registers in the RTL. Skew is the part that the layout can still give back. The lane, rasterizer and mapper paths lose 18 to 36 ps to skew, which a clock tree built for useful skew could return. The divider loses only 5 to 13 ps to skew, and nine of its steps, which form one chain, are within 10.1 ps of the limit, so skew can move little slack between them and the divider would remain the limit. No change was made to the design or the flow.

Clock slew
----------

``make clock-report-slice`` reads the slew at every pin of the clock trees (buffers, gates and clock pins, and any other cell on a clock path) of the routed slice and of the routed top, in both modes at SS, TT and FF. The slice's constraints limit clock path slew to 60 ps in both modes, and the report fails where a pin is over it. In the functional mode the report also holds the slice to 60 ps of skew and to 300 ps of insertion, its share of the engine's budget. The top's constraints set no clock path limit. Its trees are reported against the slice's 60 ps as information and do not fail the report. The top reads each corner's timing view of the slice for the load of the slices' clock pins.

=============  ======  ======  ======  ========================
Tree           SS      TT      FF      Limit
=============  ======  ======  ======  ========================
slice, clk     48.4    37.9    35.1    60 ps, both modes
top, clk       68.1    63.6    62.1    none (60 ps reference)
top, axil_clk  39.7    30.0    25.8    none (60 ps reference)
=============  ======  ======  ======  ========================

The values are the worst slew in ps, and they are equal in both modes. At the top, eight pins are over 60 ps at SS and one at TT and FF. The worst is ``clkbuf_leaf_0_clk/A`` at the end of ``clknet_0_clk``, a single-load wire of about 145 um from the root buffer at the south edge to the centre of the engine. Seven more pins lie between 60.7 and 66.9 ps: the clock pin of ``clockgate$_240``, the input of ``clkbuf_leaf_3_clk`` and the inputs of the five leaf buffers under the register gate ``clockgate$_1554``. A flat session read the same worst slews inside the slices as the slice's own report (48.4 ps at SS, 35.1 ps at FF), so the top's drive at the slice clock pins does not change them. ``make clock-report-slice-selftest`` sets a limit of 1 ps for the slice at SS and passes only when the report fails on slew.

Not checked
-----------

The flat check does not run at TT. The insertion and skew limits are not judged in the shift mode, where the tree is reported only. The slice's layout was rebuilt from its clock tree on after the top's last build and after the slice's timing views were written. The flat check reads the newer slice, while the top's clock report reads the older views, of which only the clock pin's load is used.
