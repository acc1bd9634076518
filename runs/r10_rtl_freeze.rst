R10 RTL freeze
==============

The RTL is frozen at the commit that adds this record. Both levels had then been taken to GDS, the slice had passed a whole sign-off run (R09), and the top had routed with positive setup and hold slack at both corners.

The slice's core is fixed at 90.018 x 152.82 um inside a die of 94.338 x 157.14 um. That is 63.0% utilization for the synthesized cells (scan flops counted) and the 16 register-file macros of the frozen RTL. The flow no longer sizes the slice from the synthesized area: ``SLICE_FROZEN_CORE`` in the slice's settings holds the core, and the project's target check still holds the floorplan to 63% within one point.

The top's outline follows from the slice: two slices and an 85.05 um spine across, two slices and an 11.856 um channel up and down, snapped to whole sites and rows, which gives a die of 273.726 x 326.16 um (89,279 um2). It holds 42 supply bumps at a 50 um pitch.

From this commit on, an RTL change needs a reason from a report, a review or a failing test, and coverage joins CI's checks at both levels.
