R02 Slice floorplan and placement
=================================

The slice was floorplanned at 63% utilization from the synthesized area of R01 (die 92.448 x 157.14 um, core 88.128 x 152.82 um), with its 16 macros in four bank columns of 134.4 um and its pins on the east edge at the north end. Scan flops were swapped in after the floorplan and stitched into 8 chains of 830 to 834 flops after global placement.

Three choices were decided on the same netlist:

=====================================  ================================  ==========================
Choice                                 Without                           With
=====================================  ================================  ==========================
Exclusive fences on each lane's cells  WNS -6.9 ps, overflow 8           WNS -127 ps, overflow 788
Each buffer's halves stacked together  loop -84 ps                       loop -5 ps
16 um row strip north of the columns   overflow 2,551                    overflow 788, then 0
=====================================  ================================  ==========================

Fences pushed the repair buffers out of the channels between the columns and made scan_en's tree fail its slew, so the lanes are placed without them. They still land in their channels: lanes 0 to 2 at 93 to 100% of their cells, lane 3 at 65%.

Result: WNS -15.5 ps and TNS -59 ps at SS over 7 endpoints, with ideal clocks. The worst paths are the lane loop (the five-way select into the 32-bit add, 521 ps of logic), the rasterizer's sample stage into its scheduling flags (-12 ps) and the slice's busy output (-10.4 ps). The project's own slack check reads -21.5 ps on the same database, since it estimates the wires with the clock layer's RC as the flow does but without the flow's repair settings; that figure stands in signoff/pending.
