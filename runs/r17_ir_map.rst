R17 Static drop map at 1.25 times full load
===========================================

``make ir-map`` solves the static drop of VDD and VSS over the whole outline with OpenROAD's ``analyze_power_grid`` on the routed databases of both levels. Every instance draws 1.25 times its full-load power. A standard cell takes its power from the workload run of the power check (R16), each slice copy with its own activity. Each ``fakeregfile_128x64`` draws 3 mW and each ``fakeram7_256x256`` 8 mW at its supply pins, times 1.25. The macros are not scaled by their enabled share, which R16 puts at 52.8% of cycles for the register files. The supply is 0.70 V, the corner of the power figures, and the limit is 3% a rail (21.0 mV).

Each level is solved on its own grid:

- A slice copy is fed at its M6 supply pins at the ideal supply, with its register files and cells drawing their power.
- The top is fed at its bumps. They form the 50 um array of the floorplan (6 by 7, centred on the die), VDD and VSS alternate in a checkerboard with VDD in the south-west, and each bump is a source of the 20 um pad's size on M9 (21 a net). Each slice draws its copy's total (93.3 mW) as one block.

The drop at a point inside a slice is the slice's own drop there plus the top's drop where the top feeds that slice, which is the voltage that the top's solve gives for the slice instance (for example at 47.2, 77.5 um for ``u_slice0``). Resistances are those of the grid runs (``flow/grid/README.rst``), set per square on the technology layers. The platform's per-micron values, given through ``set_layer_rc`` with no sheet resistance on the layers, were tried first and gave a worst drop of 0.47 uV, so they are not used.

The run that made the figures and pictures below was ``make check-power`` then ``make ir-map`` on the databases of R16 (top ``6_final.odb`` sha256 2d629040874c, slice sha256 6cb867dc640d). All figures are estimates, since they rest on the stated macro power and on the kit's placeholder views of the macros.

Results
-------

The worst point of each rail lies in a slice:

======  ==========================  =========================  ==========================  =============================  =======
Rail    Top cells                   Top at a slice feed        Slice's own                 Worst, top and slice           Limit
======  ==========================  =========================  ==========================  =============================  =======
VDD     5.30 mV (0.76%)             10.32 mV (1.47%)           2.68 mV (0.38%)             13.00 mV (1.86%)               3%
VSS     6.84 mV (0.98%)             11.46 mV (1.64%)           3.22 mV (0.46%)             14.67 mV (2.10%)               3%
======  ==========================  =========================  ==========================  =============================  =======

Both levels also stay within their own shares at 1.25 times the workload's power, which are 2.5% for the top and 0.5% within a slice. The top's drop where it feeds each slice:

==========  ==========  ==========
Slice       VDD mV      VSS mV
==========  ==========  ==========
u_slice0    8.41        11.46
u_slice1    10.32       9.68
u_slice2    8.27        10.47
u_slice3    10.08       8.62
==========  ==========  ==========

Worst points in the top's coordinates, from ``build/ir/report.txt``::

  VDD   13.00 mV  1.86%  u_slice1/clkbuf_leaf_11__02788_ at 211.0, 71.0 um
  VDD   12.95 mV  1.85%  u_slice1/clkbuf_2_1__f__02788_ at 211.0, 69.4 um
  VDD    5.30 mV  0.76%  clkbuf_leaf_10_clk at 100.5, 281.1 um (worst top cell)
  VSS   14.67 mV  2.10%  u_slice0/g_lane[3].u_bank._0776_ at 62.7, 33.5 um
  VSS   14.39 mV  2.06%  u_slice0/clkbuf_leaf_35__02786_ at 13.3, 34.0 um
  VSS    6.84 mV  0.98%  clkbuf_0__012168_ at 132.0, 193.3 um (worst top cell)
  pass ir VDD: worst 13.00 mV, 1.86% at u_slice1/clkbuf_leaf_11__02788_ (211.0, 71.0 um), limit 3%
  pass ir VSS: worst 14.67 mV, 2.10% at u_slice0/g_lane[3].u_bank._0776_ (62.7, 33.5 um), limit 3%

The VDD worst lies in ``u_slice1``, which is mirrored, and the VSS worst in ``u_slice0``. Within a slice the worst point is a clock buffer or a lane cell on the column of cells at x = 62.7 um in the slice's own coordinates, the same place in every copy. The map fails when its limit is lowered to 2% (VSS at 2.10%).

Pictures
--------

``runs/lovat_mbe_ir_vdd.png`` and ``runs/lovat_mbe_ir_vss.png`` show one rail each at 1.5 pixels a micron. A pixel takes the worst drop of the instances in it, and a macro fills its outline. The scale runs from no drop to the limit, magenta marks a drop over it, and grey marks area without an instance. White crosses mark the rail's own bumps, the slices and RAMs are framed, and a black and white square marks the worst point.

Not checked
-----------

The solver warns that 16 register file pins in each slice have metal that no wire or via joins to a source, up to 4.5% of a pin's area, and takes that metal as joined to the pin's nearest metal inside the macro. Current density, dynamic drop and the drop at other supply voltages were not judged. The top's drop at a slice is taken where the solver feeds the slice's current and added to every point of that slice, which can overstate the drop at points far from that feed.
