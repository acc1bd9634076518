R03 Power grid runs at full-load density
========================================

The grid of each level was proven by a static drop run before any logic was placed, with the bumps as the only sources at the top and the slice's M6 straps in a slice. The load is 3 W/mm2 over the die with the memories at their stated power (3 mW for each 128x64 register file and 8 mW for each 256x256 RAM). Every figure here is an estimate, since it rests on those powers and on evenly spread logic. The method and the grid's layers are described in ``flow/grid/README.rst``.

==============================================================  =======  =======
Top grid at 0.63 V                                              VDD      VSS
==============================================================  =======  =======
M7 at 10.8 um, M8 and M9 1.8 um wide at 6.25 um, 16 um pad      2.65 %   2.61 %
M7 at 5.4 um, M8 and M9 1.5 um wide at 5.0 um, 20 um pad        1.77 %   1.87 %
==============================================================  =======  =======

The first grid missed the top's share of 2.0%. The drop was set by the M9 straps under each bump and by the single M7 pair that fed each slice's centre, so the pad was widened to 20 um, the M8 and M9 straps were made narrower and closer so that 6 um of strap lies under every pad, and the M7 pitch was halved. The slice's own grid reads 0.26% (VDD) and 0.25% (VSS) at 0.63 V against its share of 0.4%.

Not checked: design rules on the wide straps, current density (the kit gives no limits), and the drop at the sign-off workload's real power.
