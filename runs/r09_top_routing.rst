R09 Top through routing, and the first whole sign-off of both levels
====================================================================

The top was taken from placement through its clock tree, routing and GDS, with the slices as blocks timed by their Liberty views. Two RTL changes closed the last placed misses in the mapper: its stall signal now enables only the accumulator registers, and the 48-bit W-floor compare is split into registered halves. Sign-off wants a positive outside budget on every port, so the scan ports get 50 ps in the functional mode, where they carry no data.

=======================  ===============  ===============  ======
Stage                    Setup SS (ps)    Hold FF (ps)     TNS
=======================  ===============  ===============  ======
placed                   +16.8            +3.7             0
clock tree               +12.7            +10.0            0
global route             +7.3             +9.6             0
final, flow extraction   +13.3            +8.5             0
=======================  ===============  ===============  ======

The tree is built of LVT buffers. The slices' internal latency (about 250 ps at SS) makes the core registers late, so axil_clk gets 9 to 10 buffers at its port to match core_clk's mean arrival. The strip between the FIFO macros overflowed global routing with the flow's 25% reserve on M3, M5 and M7, so those layers keep 10%, and a full global route after the repairs clears what the incremental routes left. Routing ends with no overflow and no violation.

The slice then grew by its lane enables (R08) from 92.448 to 94.338 um wide, and the top was rebuilt around it. In that build the clear request of the error flags, which crosses from axil_clk to core_clk, missed setup by 19.4 ps: the axil_clk tree reached the register file 50 ps after core_clk, and hold repair had put ten buffers on the path. The request and its mask are now taken into core_clk flops before any logic, and the rebuilt top routes with setup +16.5 ps and hold +28.4 ps at SS by the project's slack check.

The flat check of both levels (``make flat-timing``) reads both netlists and parasitics, the slice's once for each instance:

=======  ==============  ==============  ===================  ============  =============
Corner   Setup (ps)      Hold (ps)       Insertion (ps)       Engine skew   Slice skew
=======  ==============  ==============  ===================  ============  =============
SS       +6.7            +28.4           376.7 to 432.4       55.7 ps       21.3 ps
FF       +186.0          +8.7            about 250 to 265     41 ps         14.3 ps
=======  ==============  ==============  ===================  ============  =============

The limits are 640 ps of insertion, 120 ps of skew across the engine and 60 ps within a slice. The check was seen to fail with the engine skew limit set to 40 ps.

The whole sign-off of ``mbe_slice`` passed (SIGNOFF PASS, excerpt in ``runs/signoff_mbe_slice.txt``). The project's power check on the routed databases now gives idle at 1.3% and blur off at 39.7% of full-load standard-cell power (135.7 mW full load, estimates on the fake SRAM views). The pictures ``runs/lovat_mbe_final.png``, ``runs/lovat_mbe_grid.png`` (M7 and M8 straps) and ``runs/mbe_slice_final.png`` are of this build.
