R05 First bench runs and mutants
================================

The testbench's twelve runs were run by the sign-off command's bench check on the complete RTL. Ten passed. Two failed:

- ``commit`` hung while the bench waited for STATUS.MAP_IDLE before the commit write. The write came 326 beats into a tile, and 326 is not a multiple of the six beats of a FIFO word, so two beats waited in the word registers for a ``tlast`` that the paused stream never sent. The FIFO now also writes a partly filled word after four cycles without a beat.
- ``slopes`` measured 13,663 cycles against a bound of 14,858 from the model. The bound added each streak's slowest slice, but the broadcast's skid buffers let the slices run apart, so the sum was no lower bound. The model now bounds a case by the busiest slice's own total (13,529).

After both fixes all twelve runs pass, and ``FIGURE updates_per_cycle`` reads 15.746 on the full-load workload, against the goal of 15.2. The 1:1 layer reads 0.986 source pixels a cycle and blur off 0.984.

The mutation check then passed at both levels: at the top 4 survivors of 30 over all modules and 2 of 20 in control logic, in the slice 2 and 1. The survivors are listed in ``runs/index.rst``; each gets a better test or the reason why no test at the ports can see it.

The project's own slack check was seen to fail on the slice's placed database while its miss was not yet listed in signoff/pending.
