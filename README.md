# Lovat-MBE

Lovat-MBE is the motion-blur splat engine of a broadcast 3D DVE processor. It blurs one projectively transformed layer into 64 x 32 destination tiles: source pixels (10-bit YCbCr 4:4:4 with a 10-bit key) arrive with run headers on a 40-bit AXI4-Stream, wait in a FIFO of two 256x256 macros, and are mapped at shutter open and shutter close. Each mapped pixel becomes a streak of up to 64 samples, which four identical slices rasterize and accumulate in double-buffered register files, four lanes a slice, so that the engine retires 16 updates a cycle. A readout in each slice divides the sums by the weight and the top merges the slices into a 40-bit output stream. Registers are on AXI4-Lite. The engine is built in ASAP7 at 1.41 GHz as a top, `lovat_mbe`, with four copies of one hardened slice, `mbe_slice`, and 66 SRAM macros.

![routed top with its four slices and the FIFO macros in the spine](runs/lovat_mbe_final.png)

## Targets and results

Figures come from the build of commit f0b0a32 and the runs named in the last column, whose records are in `runs/`; later commits change only documents, records and sign-off settings. Power and IR figures rest on the fake SRAM views and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, both modes, SS with 5% OCV | slack >= 0 | slice +10.2 ps, top +19.5 ps (sign-off); flat +6.7 ps | R11, R09 |
| Hold at SS and FF | slack >= 0 | slice +8.8 ps, top +9.6 ps (sign-off); flat +8.7 ps at FF | R11, R09 |
| Throughput at full load | >= 15.2 updates a cycle | 15.746 | bench `workload`, sign-off goal |
| 1:1 layer (stated, not a limit) | | 0.986 source pixels a cycle | bench `layer11` |
| Insertion to every core-clock flop and SRAM | <= 0.640 ns | 0.432 ns at SS | R09, `make flat-timing` |
| Skew across the engine / within a slice | <= 0.120 / 0.060 ns | 0.056 / 0.021 ns at SS | R09, `make flat-timing` |
| SLVT share | <= 32% of cells | 0% | `make check-slvt` |
| Flops behind clock gates | >= 90% | 99.8% | `make check-gating` |
| Idle standard-cell power | <= 15% of full load | 1.3% (estimate) | R09, `make check-power` |
| Blur off at one pixel a cycle | <= 45% of full load | 39.7% (estimate) | R09, `make check-power` |
| SRAM enabled in an idle cycle | none | none | bench `idle` |
| Static IR drop | top 2.0%, slice 0.4% | top 1.88%, slice 0.29% (estimates) | R11 |
| DRC | no class beyond a stock block's | slice clean; top 66 markers of M4.S.2 and M4.W.3 | R11, open |
| Slice utilization | 63% | 63.0% at the floorplan, 67.3% placed | R10, `make check-targets` |
| Channels between slices | <= 12 um | 11.86 um | `make check-targets` |
| Scan chains | 36, at most 2,500 flops each | 32 of 830 to 834 flops, 4 of up to 2,479 | `make check-targets`, `make check-scan` |
| Size | slice about 70,000 and top about 30,000 cells (planned) | slice 22,684, top 52,537 synthesized cells, 142,894 over all levels | R01, R11 |

## Status

The RTL is frozen (run R10): the slice's die is 94.338 x 157.14 um and the engine's 273.726 x 326.16 um. Both levels are built from this repository to GDS at full size, and CI (`make ci`) runs both flows through detailed routing and GDS.

Closed: the slice `mbe_slice` passes a whole run of the sign-off command (SIGNOFF PASS, run R11, excerpt in `runs/signoff_mbe_slice.txt`). The project's own checks pass on the routed layouts: flat timing with insertion and skew, the slice's clock report, SLVT share, clock gating share, idle and blur-off power, the four-state reset check, the scan shift through all 36 chains, the floorplan and scan targets, and the equivalence of both routed netlists with the RTL.

Open: the engine `lovat_mbe` is not signed off. Its whole run (R11, excerpt in `runs/signoff_lovat_mbe.txt`) passed 26 checks and failed `drc` with 66 markers at the register files' M4 pin edges inside the slices, where the slice's GDS holds the register files as empty cells (the kit has no layout for them) and the deck takes them as their pins only at the slice's own level; its `power` and `ir` failed on a configuration fault and passed when rerun alone after the fix, not in a whole run. The stream port registers are held only to the insertion limit and the port budgets; a latency window around the neighbouring blocks' latency (the second review's case S1) is not checked. Both items stand in `signoff/pending`. Three mutants survive at the top, each shown to change nothing at the ports or to cost only power (run R07). Power and drop figures rest on the fake SRAM views with the specification's SRAM powers, so they are estimates.

## Building and testing

The test command is `make ci`. It runs the reference model's self-test and checks that the committed test cases are what the model generates, runs the sign-off command's lock, design, bench, mutation and coverage checks at both levels, synthesizes both levels and takes them at full size through placement, clock tree, detailed routing and GDS, runs the sign-off command's early checks on the placed databases, holds the placed designs to the floorplan and scan targets, fails on routed negative slack or router violations that `signoff/pending` does not list and on unrouted nets, runs the flat timing check of both levels, and proves both routed netlists equal to the RTL. `make signoff` rebuilds both levels and runs the whole sign-off command on each and the project's own checks; `make handoff` gathers the hand-off views. `.ci/run` installs what it needs and calls it.

The project needs these tools beyond a Debian system: the `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator and the team's synthesis, layout, simulation and equivalence tools. Which tool runs each step, with its version, is in `tools/README.rst`; every command line of those tools stands in `tools/tools.mk`.

| Path | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review, integration notes |
| `rtl/` | RTL, one module a file; `mbe_pkg.sv` holds `LANES` and the register map |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench and the macro and clock-gate simulation models |
| `constraints/` | SDC of each level for the modes `func` and `shift` |
| `flow/` | layout settings and hook scripts of each level, grid runs, target checks |
| `signoff/` | sign-off configurations, the locked limits and the open items (`pending`) |
| `runs/` | table and records of the runs, layout pictures |
| `tools/` | everything that names the team's tools |
