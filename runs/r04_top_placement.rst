R04 Top floorplan and placement
===============================

The die was derived from the slice's LEF (R02): 269.946 x 326.16 um, an 85.05 um spine, channels of 11.856 um between north and south slices, the slices at R0 (south-west), MY (south-east), MX (north-west) and R180 (north-east), and the FIFO macros side by side in the north spine, west MY and east R0, facing a 15 um strip. The die is narrower than square (aspect 0.83) because the slice came out 92 um wide instead of the planned 150 um, and its 134.4 um macro columns fix its height.

Placement gave 57,368 cells (8,222 um2, 55% LVT, no SLVT) and 4 scan chains of 1,848 flops. Setup WNS was -46.5 ps and TNS -6.0 ns at SS, with ideal clocks; hold was +17 ps.

Every one of the 427 failing endpoints lies in the mapper: the weighted-luma product of the streak setup (-46 ps), the halves of the coordinate products X x R and Y x R in both transforms (-37 to -43 ps), the reciprocal's products, the run-header sums (-36 ps) and the 48-bit accumulators, which missed by 176 ps before repair. A second repair pass took the figure from -57 to -46.5 ps. The cause is in the RTL, so the mapper's long products get one more stage; the result follows in a later record.
