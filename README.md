# Lovat-MBE

Lovat-MBE is the motion-blur splat engine of a broadcast 3D DVE processor. It blurs one projectively transformed layer into 64 x 32 destination tiles: source pixels (10-bit YCbCr 4:4:4 with a 10-bit key) arrive with run headers on a 40-bit AXI4-Stream, wait in a FIFO of two 256x256 macros, and are mapped at shutter open and shutter close. Each mapped pixel becomes a streak of up to 64 samples, which four identical slices rasterize and accumulate in double-buffered register files, four lanes a slice, so that the engine retires 16 updates a cycle. A readout in each slice divides the sums by the weight and the top merges the slices into a 40-bit output stream. Registers are on AXI4-Lite. The engine is built in ASAP7 at 1.41 GHz as a top, `lovat_mbe`, with four copies of one hardened slice, `mbe_slice`, and 66 SRAM macros. A faster grade at 1.55 GHz with release 1.3's function, outlines and pins stands at commit 42ed501.

![routed top with its four slices and the FIFO macros in the spine](runs/lovat_mbe_final.png)

## Release

Release 1.5 repairs four faults of release 1.3's top: a run header with blur on cost the mapper two cycles, so full load reached 15.0 updates a cycle against the target of 15.2; a core reset that began 3 or 4 cycles after a register-file reset ended left COMMIT.GO at 0; a bad beat waiting at the source port behind a full FIFO set ERR.STREAM only when it moved on; and the RTL's assertions of the FIFO, the source port and the merge had been deleted. The full-load measurement is now the sustained run of 96 tiles that the specification defines, with its power window. The top is laid out anew from synthesis into release 1.3's outline and pins; the slice's sources and flow are release 1.2's, and its rebuilt layout has release 1.2's timing. ECO 1's patches are part of the sources, and its stage (`eco.mk`, `eco/`, `flow/scripts/eco_*.tcl`) stays in the repository outside the build and CI; it runs at commit 42ed501. **Both levels pass the sign-off command's whole run** (SIGNOFF PASS `mbe_slice` and `lovat_mbe`, R39) and every own check passes on the same layouts. **Release 1.5 is signed off:** `make signoff` from a clean checkout of commit c639eb7 rebuilt both levels, gave SIGNOFF PASS at both levels with every recorded figure within the command's tolerance, and every own check passed (112 minutes). Figures below come from commit 76d653d (run R39) unless a row names another run.

The 1.55 GHz grade (release 1.4) does not carry these repairs. Its sources, layouts, sign-off (runs R37 and R38, SIGNOFF PASS at both levels) and figures are release 1.3's function at commit 42ed501, where `make -f g1550.mk` builds it; at later commits ECO 1's patches no longer apply to the sources, so `g1550.mk` is not run. Its layout settings for the clock tree, grid, pins and port buffers now serve release 1.5's top too (`flow/lovat_mbe`, `flow/scripts`).

Release 1.3 (commit 9bda7c3, runs R33 and R34) and release 1.2 (commit 8b312fe, runs R26 and R27) are signed off. Release 1.1 (commit 2451e7c) missed the project's own share of insertion for the slice's clock tree, and release 1.0 (commit 0a982e3) left the engine open on its DRC.

## Targets and results

Power and IR figures rest on the fake SRAM views and are estimates. Where release 1.3's figure differs, it follows in brackets.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, both modes, SS with 5% OCV | slack >= 0 | slice +27.8 ps, top +30.0 ps (sign-off; +35.8); flat +18.4 ps | R39 |
| Hold at SS and FF, both modes | slack >= 0 | slice +5.4 ps, top +12.3 ps at FF (sign-off; +6.4); flat +8.8 ps at FF in the functional mode and +4.5 ps in the shift mode (+4.1) | R39 |
| Throughput at full load | >= 15.2 updates a cycle | 15.437 on the sustained run of 96 tiles of runs of 32 pixels, an output tile every 2,122 cycles (15.0 on release 1.3's RTL) | bench `workload`, R39 |
| 1:1 layer (stated, not a limit) | | 0.986 source pixels a cycle | bench `layer11` |
| Insertion to every core-clock flop and SRAM | <= 0.640 ns | 0.392 ns at SS (0.449) | R39, `make flat-timing` |
| Skew across the engine / within a slice | <= 0.120 / 0.060 ns | 0.046 / 0.028 ns at SS (0.060 / 0.028) | R39 |
| Slice's share of the insertion (the project's own budget) | <= 300 ps | 251.8 ps at SS | R39, `make clock-report-slice` |
| Stream port registers against the neighbours' latency | within the published window | 297.8 to 349.2 ps in 251 to 395 ps (SS), 181.2 to 221.8 ps in 158 to 245 ps (FF), published 312 and 203 ps (367 and 222) | R39, `make check-latency` |
| Clock path slew | <= 60 ps, both levels' constraints | slice 54.1 ps, top 50.1 ps at SS (59.3) | R39 |
| SLVT share | <= 32% of cells | 2.81%, the slices' clock trees | R39 |
| Flops behind clock gates | >= 90% | 99.8% | R39 |
| Idle standard-cell power | <= 15% of full load | 1.28% after a layer, 1.25% after reset, no clock net or gate enable in X (estimates; 1.17%) | R39 |
| Blur off at one pixel a cycle | <= 45% of full load | 38.3% (estimate; 39.5%) | R39 |
| SRAM or clock gate enabled in an idle cycle | none | none in either window of 2,000 idle cycles | bench `idle` and `idle_layer`, R39 |
| Static IR drop at the workload's power | top 2.0%, slice 0.4% | top VDD 1.55%, VSS 1.59%; slice VDD 0.26%, VSS 0.31%, at 349.9 mW for the engine in sign-off (estimates; 1.88%, 0.28%) | R39 |
| Static IR drop at 1.25 times full load | 3% a rail | VDD 1.36%, VSS 1.48% (estimates; 1.87%, 2.09%) | R39 |
| DRC | no class beyond a stock block's | none beyond at both levels, on the windows that the sign-off command draws (185 of 924 at the top) | R39 |
| LVS, equivalence, gate-level simulation, crossings | pass | pass at both levels (sign-off), and both routed netlists equal to the RTL in CI | R39 |
| Slice utilization | 63% | 63.0% at the floorplan | R39, `make check-targets` |
| Channels between slices | <= 12 um | 11.86 um | `make check-targets` |
| Scan chains | 36, at most 2,500 flops each | 32 of 830 to 834 flops, 4 of 2,460, each shifted | R39, `make check-scan` |
| Size | slice about 70,000 and top about 30,000 cells (planned) | slice 22,684, top 52,830 synthesized cells (52,219), 143,171 over all levels | R39 |

## Status

The slice's die is 94.338 x 157.14 um and the engine's 273.726 x 326.16 um. Both levels are built from this repository to GDS at full size, the slice first, and CI (`make ci`) runs both flows through detailed routing and GDS. The top's flow keeps release 1.3's pins from `flow/lovat_mbe/pins.txt`, builds its clock tree to the 60 ps clock path limit with no repair after it, and sizes each clock gate for the slew of its loads.

Closed: `make signoff` from a clean checkout of commit c639eb7 passed in one invocation: SIGNOFF PASS at both levels, with the figures that `runs/signoff.csv` recorded from the whole runs at commit 76d653d, and every own check (R39). The project's own checks all pass on those layouts: flat timing of both modes at SS, TT and FF with insertion and skew, the stream port latency window, the clock reports of both levels with their clock path slew limit, SLVT and clock gating shares, idle and blur-off power with no clock net or gate enable in X, the drop map at 1.25 times full load, the four-state reset check, the scan shift through all 36 chains, the floorplan and scan targets, and the hand-off views. The bench's tests of the three faults that a test can show, and the sustained full-load run, were written from the interface by an engineer who did not write the RTL, and each fails on release 1.3's RTL and passes on release 1.5's; the five assertions fire on copies of the RTL broken for them. The seventh review of the repairs found six minor cases, which the documents answer, and two of them added tests: the `headers` case and a sweep of a bad source beat around a clear of ERR.STREAM (`doc/design_review.rst`). CI (`.ci/run` on clean clones of commits 76d653d and c639eb7) passed in 18 minutes. The bench's processes were rearranged so that the sign-off command compiles it in minutes rather than half an hour, which took the top's whole run from 171 minutes (R38) to 65.

Open: The release runs (`--release`) of release 1.5 have not been made. The 1.55 GHz grade does not carry the repairs; its layouts and sign-off must be made again from the repaired sources. The published stream port latency moves from 367 to 312 ps at SS, so the chip's padding of `clk` and `axil_clk` rises from 273 to 328 ps, and the neighbours' latency (640 ps at SS, taken as 416 ps at FF) is an assumption that the chip team must confirm. The smallest hold margin in flat timing is +4.5 ps at FF in the shift mode, on the register interface's output `s_axil_rdata[4]`. Three mutants of the top survive, those that R07 explains, and the sign-off command's mutation check cannot see the gate-enable mutants that the project's bench and `make check-gate-mutants` catch. That check simulates each mutant as synthesis reads the design, without assertions, so the five restored assertions take part in its runs of the unmutated RTL and in the project's own mutant check, but not in its mutant runs. The rebuilt slice has release 1.2's netlist and timing, but 0.16% more wire than R26 recorded. Power and drop figures rest on the fake SRAM views with the specification's SRAM powers, so they are estimates. The engine's DRC runs on the windows that the sign-off command draws.

## Building and testing

The test command is `make ci`. It runs the reference model's self-test and checks that the committed test cases are what the model generates, runs the resets from random flop values, runs the sign-off command's lock, design, bench, mutation and coverage checks at both levels, synthesizes both levels and takes them at full size through placement, clock tree, detailed routing and GDS, runs the sign-off command's early checks on the placed databases, holds the placed designs to the floorplan and scan targets, fails on routed negative slack or router violations that `signoff/pending` does not list and on unrouted nets, runs the flat timing and latency window checks and their selftests, and proves both routed netlists equal to the RTL. `make signoff` rebuilds both levels, runs the whole sign-off command on each and then the project's own checks. `make handoff` builds and checks the hand-off views (`doc/integration.rst` lists them). `.ci/run` installs what it needs and runs the test command.

The project needs these tools beyond a Debian system: the `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout, Verilator and the team's synthesis, layout, simulation and equivalence tools. Which tool runs each step, with its version, is in `tools/README.rst`; every command line of those tools stands in `tools/tools.mk`.

| Path | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review, integration notes |
| `rtl/` | RTL, one module a file; `mbe_pkg.sv` holds `LANES` and the register map |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench and the macro and clock-gate simulation models |
| `constraints/` | SDC of each level for the modes `func` and `shift` |
| `flow/` | layout settings, hook scripts and pin table of each level, grid runs, target and timing checks |
| `scripts/` | the project's own checks and view generators |
| `eco/`, `eco.mk` | ECO 1's patches and stage, which made release 1.3 and now run only at commit 42ed501 |
| `g1550/`, `g1550.mk`, `flow/g1550/` | the 1.55 GHz grade: its patches on a copy of release 1.3's sources, its make targets and its own layout settings, which run at commit 42ed501 |
| `signoff/` | sign-off configurations, the locked limits and the open items (`pending`) |
| `runs/` | table and records of the runs, layout pictures, drop maps |
| `tools/` | everything that names the team's tools |
