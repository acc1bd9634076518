R08 Blur-off power
==================

The project's power check (``make check-power``) compares standard-cell power in three bench runs simulated at gate level: the full-load workload, the idle window and blur off at one source pixel a cycle. On the routed databases of the first full pass it gave:

==============  ============  ============  ============
Run             Top mW        Slices mW     Share
==============  ============  ============  ============
full load       28.0          93.8          100%
idle            1.30          0.05          1.1%
blur off        24.5          50.4          61.5%
==============  ============  ============  ============

Idle meets its 15% limit, and blur off missed its 45%. A breakdown of the blur-off run by unit showed why. Every streak, though it had a single sample, went to all four slices, and each slice spent a cycle on it with its rasterizer registers loading whether anything was valid or not (12.7 of 14.0 mW stayed). The broadcast's four copies loaded every cycle because their enables hung on the slices' late ready. The lanes (14.5 mW) kept their stage registers loading for the whole pipeline depth after every sample, although a lane then sees a sample about every sixteenth cycle.

Three changes followed, each bit-exact against the model. The broadcast sends a streak of one to three samples only to the slices over its x range, and end-of-tile markers and longer streaks still go to all four. The rasterizer and readout registers load only for valid samples, and each skid entry is written once from the mapper. Each lane stage loads only when the stage before it holds a sample.

Measured on synthesized netlists with estimated wires and ideal clocks, the same method before and after:

==========================================  ============  ============  ============
Design                                      Full load mW  Blur off mW   Share
==========================================  ============  ============  ============
before                                      88.6          52.8          59.6%
broadcast mask and rasterizer enables       87.9          43.4          49.4%
lane stage enables                          95.0          33.4          35.1%
==========================================  ============  ============  ============

Full load rises by 7 mW because the lanes' 656 new register-level clock gates switch every cycle there. Idle stays at about 0.3% by this method. These are estimates: they rest on the fake SRAM views, and the figure from the routed databases after these changes is taken by ``make check-power`` in the sign-off run (R09).
