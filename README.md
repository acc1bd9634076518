# Lovat-MBE

Lovat-MBE is the motion-blur splat engine of a broadcast 3D DVE processor. It blurs one projectively transformed layer into 64 x 32 destination tiles: source pixels (10-bit YCbCr 4:4:4 with a 10-bit key) arrive with run headers on a 40-bit AXI4-Stream, wait in a FIFO of two 256x256 macros, and are mapped at shutter open and shutter close. Each mapped pixel becomes a streak of up to 64 samples, which four identical slices rasterize and accumulate in double-buffered register files, four lanes a slice, so that the engine retires 16 updates a cycle. A readout in each slice divides the sums by the weight and the top merges the slices into a 40-bit output stream. Registers are on AXI4-Lite. The engine is built in ASAP7 at 1.41 GHz as a top, `lovat_mbe`, with four copies of one hardened slice, `mbe_slice`, and 66 SRAM macros, and in a faster grade at 1.55 GHz with the same function, outlines and pins.

![routed top with its four slices and the FIFO macros in the spine](runs/lovat_mbe_final.png)

## Release

Release 1.4 is release 1.3, unchanged, and its 1.55 GHz grade. The grade is release 1.3's function (the tile-done flag included) closed at a core clock of 645 ps, with release 1.3's outlines, pins, pin order and port names at both levels, so it drops into the same place on the chip. Its sources are release 1.3's patched copy with the grade's own patches in `g1550/`, and `g1550.mk` builds it into `build/g1550` with the layout settings and hooks in `flow/g1550/` (section The 1.55 GHz grade of `doc/integration.rst`). **Both levels of the grade pass the sign-off command** on its final layouts: SIGNOFF PASS `mbe_slice-g1550` (R37) and SIGNOFF PASS `lovat_mbe-g1550` (R38), with their figures in `runs/signoff.csv`, and every own check and the drop-in check pass on those layouts (R37). The slice passes its release run (R38); the top's release run remains to be made. Figures below come from commit 509321f (R37 and R38), whose build inputs are those of 8e4ed00.

Release 1.3 is release 1.2 with ECO 1, which adds the tile-done flag (DONE at 0x68, its interrupt enable IRQ_EN[3] and the revision 1 in ID[15:8], Lovat-MBE interface, section Registers) to the released routed top; the slice is release 1.2's. **Release 1.3 is signed off** at commit 9bda7c3: in the whole run R33, `make signoff` from a clean checkout gave SIGNOFF PASS for the slice `mbe_slice`, for release 1.2's top `lovat_mbe`, which the frozen sources rebuild unchanged, and for the changed top (`lovat_mbe-eco1`), with its figures recorded in R32, and every one of the project's own checks passed on both the released and the changed top. The release runs of the changed top and the slice passed in R34. The hand-off views of release 1.3 are the changed top's and the released slice's (`make eco-handoff`).

Release 1.2 (commit 8b312fe, runs R26 and R27) is signed off at both levels. Release 1.1 (commit 2451e7c, runs R21 and R22) missed the project's own share of insertion for the slice's clock tree, and release 1.0 (commit 0a982e3) left the engine open on its DRC (run R19).

## Targets and results

### Release 1.3

Figures are those of release 1.3 and come from the whole run R33 (`make signoff` from a clean checkout of commit 9bda7c3), which gave the figures of R31 (commit 5716337) again, from the ECO's record R30 and from the runs named in the last column, whose records are in `runs/`. Where the changed top differs from release 1.2's, release 1.2's figure follows in brackets. Power and IR figures rest on the fake SRAM views and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, both modes, SS with 5% OCV | slack >= 0 | slice +27.8 ps, top +35.8 ps (sign-off); flat +18.4 ps | R30, R33 |
| Hold at SS and FF, both modes | slack >= 0 | slice +5.4 ps, top +6.4 ps (sign-off; +9.8); flat +4.1 ps at FF (+8.8), +9.1 ps at TT (+16.8), on a new scan link | R30, R33 |
| Throughput at full load | >= 15.2 updates a cycle | 15.746 | bench `workload`, R33 |
| 1:1 layer (stated, not a limit) | | 0.986 source pixels a cycle | bench `layer11` |
| Insertion to every core-clock flop and SRAM | <= 0.640 ns | 0.449 ns at SS (0.438) | R30, `make eco-checks` |
| Skew across the engine / within a slice | <= 0.120 / 0.060 ns | 0.060 / 0.028 ns at SS, over every core-clock sink | R30, `make eco-checks` |
| Slice's share of the insertion (the project's own budget) | <= 300 ps | 251.8 ps at SS | R23, R26, `make clock-report-slice` |
| Stream port registers against the neighbours' latency | within the published window | 346.1 to 380.8 ps in 283 to 449 ps (SS), 207.1 to 232.5 ps in 178 to 261 ps (FF), published 367 and 222 ps (360 and 220) | R30 |
| Clock path slew | <= 60 ps, both levels' constraints | slice 54.1 ps, top 59.3 ps at SS (69.5, no limit in release 1.2) | R26, R30 |
| SLVT share | <= 32% of cells | 2.82%, the slices' clock trees | R26 |
| Flops behind clock gates | >= 90% | 99.8% | R30 |
| Idle standard-cell power | <= 15% of full load | 1.17% after a layer, 1.14% after reset, no clock net or gate enable in X (estimates) | R29, R30 |
| Blur off at one pixel a cycle | <= 45% of full load | 39.5% (estimate) | R30 |
| SRAM or clock gate enabled in an idle cycle | none | none in either window of 2,000 idle cycles | bench `idle` and `idle_layer`, R28 |
| Static IR drop at the workload's power | top 2.0%, slice 0.4% | changed top 1.88%, slice 0.28% (estimates) | R33 |
| Static IR drop at 1.25 times full load | 3% a rail | VDD 1.87%, VSS 2.09% (estimates) | R30, R33 |
| DRC | no class beyond a stock block's | none beyond at both levels and on the changed top, on the windows that the sign-off command draws (185 of 924 at the top) | R20, R33 |
| LVS, equivalence, gate-level simulation, crossings | pass | pass at both levels and on the changed top | R33 |
| Slice utilization | 63% | 63.0% at the floorplan, 67.3% placed | R10, R26, `make check-targets` |
| Channels between slices | <= 12 um | 11.86 um | `make check-targets` |
| Scan chains | 36, at most 2,500 flops each | 32 of 830 to 834 flops, 4 of up to 2,481, each shifted | R30, `make check-scan` |
| Size | slice about 70,000 and top about 30,000 cells (planned) | slice 22,684, top 52,815 synthesized cells (52,219 for the changed top), 142,999 over all levels | R01, R33 |

### 1.55 GHz grade

The grade's targets are the specification's at a 645 ps core clock, with the SRAMs' stated power scaled with the clock for the budgets (3.30 mW for each 128x64 and 8.79 mW for each 256x256). Figures come from the grade's runs R37 and R38 (a clean checkout of commit 8e4ed00, moved to 7c2dd51 for its own checks and to 509321f for the top's sign-off run, neither of which changes a build input), from R35 and from the runs named in the last column. Power and IR figures rest on the fake SRAM views and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, register clock | 0.645 ns, 1.290 ns | 0.645 ns and 1.290 ns in the constraints and the bench | R37 |
| Setup, both modes, SS with 5% OCV | slack >= 0 | slice +16.8 ps, top +11.3 ps (sign-off); flat +11.8 ps | R37, R38 |
| Hold at SS and FF, both modes, with a margin for flat timing | slack >= 0 | slice +8.9 ps, top +10.7 ps at FF (sign-off); flat +26.3 ps at SS, +16.3 ps at TT, +7.5 ps at FF (the register interface's outputs in the shift mode) | R37 |
| Throughput at full load | >= 15.2 updates a cycle | 15.746 | bench `workload`, R37 |
| Insertion to every core-clock flop and SRAM | <= 0.640 ns | 0.419 ns at SS | R37 |
| Skew across the engine / within a slice | <= 0.120 / 0.060 ns | 0.0545 / 0.0272 ns at SS | R37 |
| Slice's share of the insertion | <= 300 ps | 226.3 to 253.5 ps at SS | R37, `clock-report-slice` |
| Clock path slew, met by the trees as built | <= 60 ps at both levels | slice 50.6 ps, top 52.3 ps at SS, with no repair after the tree | R37 |
| Stream port registers in the grade's window | published 343 ps (SS) and 224 ps (FF) | 333.5 to 381.9 ps in 313 to 403 ps (SS), 205.7 to 230.4 ps in 181 to 255 ps (FF) | R37 |
| SLVT share, over the engine and within each level | <= 32% of cells | engine 13.45%, top 11.75%, slice 14.49% | R37 |
| Flops behind clock gates | >= 90% | 99.8% | R37 |
| Idle standard-cell power | <= 15% of the grade's full load | 1.36% after a layer, 1.27% after reset, no clock net or gate enable in X (estimates) | R37 |
| Blur off at one pixel a cycle | <= 45% of the grade's full load | 40.24% (estimate) | R37 |
| SRAM or clock gate enabled in an idle cycle | none | none in either window of 2,000 idle cycles | R37 |
| Static IR drop at the workload's power | top 2.0%, slice 0.4% | slice 0.26% (R37); top VDD 1.58%, VSS 1.61% (R38), in sign-off (estimates) | R37, R38 |
| Static IR drop at 1.25 times full load | 3% a rail | VDD 1.51%, VSS 1.62% (estimates) | R37 |
| Outline, pins, pin order, port names | release 1.3's | equal at both levels, in the DEFs and LEFs | R37, `g1550-dropin` |
| Slice utilization | measured as for release 1.3 | 63.0% at the floorplan, 66.6% placed | R36, R37 (the slice is unchanged) |
| Scan chains | at most 2,500 flops in one level, each shifted | 36 chains of 830 to 2,480 flops | R37 |
| DRC, LVS, equivalence, gate-level simulation, crossings | pass | pass at both levels (sign-off; the DRC on the windows that the command draws, 185 of 924 at the top) | R37, R38 |

## Status

The RTL of release 1.2 is frozen (run R10), with one change since, the engine clock gate's enable under a core reset (run R14). Release 1.3 changes it only through the patches in `eco/`, which make applies to a copy, so `make` still rebuilds release 1.2's databases unchanged. The slice's die is 94.338 x 157.14 um and the engine's 273.726 x 326.16 um. Both levels are built from this repository to GDS at full size, and the changed top is made from the released routed top by a scripted ECO stage (`eco.mk`, `flow/scripts/eco_top.tcl`, run R30). CI (`make ci`) runs both flows and the ECO through detailed routing and GDS.

Closed: the slice, release 1.2's top and the changed top pass the sign-off command's whole run from a clean checkout (R33), and the slice and the changed top their release runs (R34). The changed top's configuration (`signoff/lovat_mbe_eco.toml`) includes the top's locked limits, holds pins, pin order, outline and placement to the released layout, with each exception named and explained, and bounds the frozen figures (104 cells added, 54 removed, 5 resized, 1 moved, 379 nets rerouted). The project's own checks all pass on both tops: flat timing of both modes at SS, TT and FF with insertion and skew, the stream port latency windows, the clock reports with each level's clock path slew limit, SLVT and clock gating shares, idle and blur-off power with no clock net or gate enable in X, the drop map at 1.25 times full load, the four-state reset check, the scan shift through all 36 chains, and the floorplan and scan targets. The bench's tests of the tile-done flag were written from the interface first and failed on release 1.2's RTL (R30). A review of release 1.2 (fourth review in `doc/design_review.rst`) and one of the change (fifth review) are answered: the idle windows are checked by net class and after a layer (R29), the bench sees the three gate-enable mutants (R28), the reset orders include a register-file reset before a core reset (R28), and the top meets the slice's 60 ps clock path slew limit (R30). CI (`.ci/run` from a clean clone of commit 74c76b7, alone on the machine) passed in 27 minutes, within the 30 that it aims at.

Open: the neighbours' clock latency at FF (387 ps, with 359 to 416 ps accepted) is an assumption that the chip team must confirm. The published stream port latency of release 1.3 (367 ps at SS) moved from release 1.2's 360 ps, so the chip's padding changes with it. The new scan links hold by 4.1 ps at FF in the flat check, the smallest margin of the engine. The sign-off command's mutation check builds the bench with its own model of the clock gate, so it cannot see the gate-enable mutants that the project's bench and `make check-gate-mutants` catch, and three mutants survive at the top (two gate-enable terms and one equivalent hold term, R07). Power and drop figures rest on the fake SRAM views with the specification's SRAM powers, so they are estimates. The engine's DRC runs on the windows that the sign-off command draws.

The 1.55 GHz grade, closed: both levels pass the sign-off command's whole run on the grade's final layouts in a clean checkout, the slice `mbe_slice-g1550` in R37 with the figures that R36 recorded and the top `lovat_mbe-g1550` in R38, which recorded its figures; the top's drop at the workload's power is 1.61% against the locked 2.0%, with 353.7 mW for the engine (estimates). The slice also passes the sign-off command's release run (`--release`, R38), with its recorded figures. Both levels' outlines, pins, pin order and port names equal release 1.3's in the DEFs and LEFs (`g1550-dropin`), and release 1.3's build inputs equal those of its signed-off commit 9bda7c3 (`g1550-release13-inputs`), so release 1.3 still builds and signs off as recorded in R33. Every own check passed on the grade's layouts in R37: flat timing of both modes at SS, TT and FF with insertion and skew, the latency windows derived again for 645 ps, the clock reports with each tree's worst slew at every level, the SLVT shares over the engine and within each level, the gating share, idle and blur-off power with the X rule, the drop map at 1.25 times full load, the four-state reset check, the scan shift through all 36 chains, and the floorplan, pin and scan targets. The sixth review's three findings are answered (`doc/design_review.rst`). CI with the grade's checks beside release 1.3's (`.ci/run` on a clean clone of commit 667b7c1) passed in 40 minutes, within the hour that the grade allows it; the split was then moved out of release 1.3's `checks.mk` into `g1550.mk`, and at commit 94ff5d9 its steps in series and its layout half passed in 17 minutes, while the whole test command was not run there in one piece (R38).

The 1.55 GHz grade, open: the top has not had its release run (its whole run takes 171 minutes, and the session closed after the slice's). The target `make -f g1550.mk signoff-g1550` has not yet run through in one invocation: in R37 its slice run lost a compilation to the machine's memory while another job compiled beside it, and the rest was run step by step in the same checkout (R37, R38). A sign-off run takes 105 minutes for the slice and 171 for the top on this machine and holds up to 33 GB, so the machine's 47 GB take only one at a time, and the target as a whole takes about five hours. CI runs the grade's lock and design checks at both levels but its bench check only at the top; the slice's bench check, which runs the same bench through the top, runs in the whole and release runs (R38). The grade's stream inputs leave the neighbours 30 ps before the published latency at SS, against 84 ps in release 1.3, because the period is shorter while the port budgets keep their figures in ps and because the port buffers are kept at their placement size (R37); a flow that keeps them from removal but lets repair resize them has not been tried. The top's smallest setup margin, +11.3 ps at SS, and its smallest hold margin, +10.7 ps at FF, are both on stream inputs into the input queue (R38). Three mutants of the top survive, those that R07 explains (R38). The neighbours' latency (640 ps at SS, 387 ps at FF) stays an assumption for the chip team to confirm. Power and drop figures rest on the fake SRAM views and are estimates.

## Building and testing

The test command is `make -f g1550.mk ci-all`. It runs the steps of `make ci` and, beside them, `make -f g1550.mk ci-g1550`; since the sign-off command's bench compilations (about half an hour each) set the time of CI, it runs `make ci`'s function checks beside its layout flows rather than before them, and `ci-steps` fails if that split leaves out, adds or reorders a step of `make ci`. `make ci` runs the same steps in series: it runs the reference model's self-test and checks that the committed test cases are what the model generates, runs the resets from random flop values, runs the sign-off command's lock, design, bench, mutation and coverage checks at both levels, synthesizes both levels and takes them at full size through placement, clock tree, detailed routing and GDS, runs the sign-off command's early checks on the placed databases, holds the placed designs to the floorplan and scan targets, fails on routed negative slack or router violations that `signoff/pending` does not list and on unrouted nets, runs the flat timing and latency window checks and their selftests, and proves both routed netlists equal to the RTL. It then makes ECO 1 on the routed top, runs the changed top's lock, design and bench checks (beside the two levels' at the start), its router and slack checks, and proves its routed netlist equal to the patched RTL. `make signoff` rebuilds both levels, runs the whole sign-off command on each and the project's own checks, then makes ECO 1 and does the same for the changed top (`make eco-checks` runs its own checks alone). `make eco-handoff` builds and checks the hand-off views of release 1.3, and `make handoff` those of release 1.2 (`doc/integration.rst` lists them). `make -f g1550.mk ci-g1550` runs the sign-off command's lock and design checks on both levels of the 1.55 GHz grade and its bench check on the top; the slice's bench check, which runs the same bench through the top from the same files but for its own probe, is left to the grade's whole run, since a third bench compilation of some 13 GB would not fit beside the other two and would take CI past the hour after them. `make -f g1550.mk signoff-g1550` rebuilds both levels of the grade, runs the whole sign-off command on each, every own check on the grade and the drop-in check against release 1.3 (`g1550-dropin`, which builds release 1.3 too). `make -f g1550.mk handoff-g1550` builds and checks the grade's hand-off views, and `make -f g1550.mk g1550-release13-inputs` shows that no build input of release 1.3 changed since its signed-off commit 9bda7c3. `.ci/run` installs what it needs and runs the test command.

The project needs these tools beyond a Debian system: the `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout, Verilator and the team's synthesis, layout, simulation and equivalence tools. Which tool runs each step, with its version, is in `tools/README.rst`; every command line of those tools stands in `tools/tools.mk`.

| Path | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review, integration notes |
| `rtl/` | RTL, one module a file; `mbe_pkg.sv` holds `LANES` and the register map |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench and the macro and clock-gate simulation models |
| `constraints/` | SDC of each level for the modes `func` and `shift` |
| `flow/` | layout settings and hook scripts of each level, grid runs, target and timing checks |
| `scripts/` | the project's own checks and view generators |
| `eco/` | patches of ECO 1 (RTL, bench, constraints), which make applies to a copy of the sources |
| `g1550/`, `g1550.mk`, `flow/g1550/` | the 1.55 GHz grade: its patches on a copy of release 1.3's sources, its make targets, and its layout settings, hooks and pin table |
| `signoff/` | sign-off configurations, the locked limits and the open items (`pending`) |
| `runs/` | table and records of the runs, layout pictures, drop maps |
| `tools/` | everything that names the team's tools |
