# Lovat-MBE

Lovat-MBE is the motion-blur splat engine of a broadcast 3D DVE processor. It blurs one projectively transformed layer into 64 x 32 destination tiles: source pixels (10-bit YCbCr 4:4:4 with a 10-bit key) arrive with run headers on a 40-bit AXI4-Stream, wait in a FIFO of two 256x256 macros, and are mapped at shutter open and shutter close. Each mapped pixel becomes a streak of up to 64 samples, which four identical slices rasterize and accumulate in double-buffered register files, four lanes a slice, so that the engine retires 16 updates a cycle. A readout in each slice divides the sums by the weight and the top merges the slices into a 40-bit output stream. Registers are on AXI4-Lite. The engine is built in ASAP7 at 1.41 GHz as a top, `lovat_mbe`, with four copies of one hardened slice, `mbe_slice`, and 66 SRAM macros.

![routed top with its four slices and the FIFO macros in the spine](runs/lovat_mbe_final.png)

## Release

Release 1.2 is built from commit 8b312fe, and both levels are signed off: `make signoff` from a clean checkout gives SIGNOFF PASS for the slice `mbe_slice` and for the engine `lovat_mbe`, and every one of the project's own checks passes (run R26); so do the sign-off command's release runs of both levels (run R27). `signoff/pending` is empty. Later commits add run records, documents and the layout pictures of that build. An earlier whole run, at commit 9ca579f (run R24), had passed too, before a review found the skew over every core-clock sink above its limit (run R25). Release 1.1 (commit 2451e7c, runs R21 and R22) was signed off too but missed the project's own share of insertion for the slice's clock tree; release 1.0 (commit 0a982e3) left the engine open on its DRC (run R19).

## Targets and results

Figures come from the whole run R26 (`make signoff` from a clean checkout of commit 8b312fe) and the runs named in the last column, whose records are in `runs/`. Power and IR figures rest on the fake SRAM views and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, both modes, SS with 5% OCV | slack >= 0 | slice +27.8 ps, top +35.9 ps (sign-off); flat +18.4 ps | R26 |
| Hold at SS and FF, both modes | slack >= 0 | slice +5.4 ps, top +9.8 ps (sign-off); flat +8.8 ps at FF in both modes, +16.8 ps at TT | R26 |
| Throughput at full load | >= 15.2 updates a cycle | 15.746 | bench `workload`, R26 |
| 1:1 layer (stated, not a limit) | | 0.986 source pixels a cycle | bench `layer11` |
| Insertion to every core-clock flop and SRAM | <= 0.640 ns | 0.438 ns at SS | R26, `make flat-timing` |
| Skew across the engine / within a slice | <= 0.120 / 0.060 ns | 0.059 / 0.028 ns at SS, over every core-clock sink | R25, R26, `make flat-timing` |
| Slice's share of the insertion (the project's own budget) | <= 300 ps | 251.8 ps at SS | R23, R26, `make clock-report-slice` |
| Stream port registers against the neighbours' latency | within the published window | 336.4 to 371.1 ps in 275 to 443 ps (SS), 203.3 to 228.8 ps in 175 to 259 ps (FF) | R25, R26 |
| Clock path slew in the slice | <= 60 ps | 54.1 ps at SS, both modes | R26 |
| SLVT share | <= 32% of cells | 2.82%, the slices' clock trees | R26 |
| Flops behind clock gates | >= 90% | 99.8% | R26 |
| Idle standard-cell power | <= 15% of full load | 1.1% (estimate) | R26 |
| Blur off at one pixel a cycle | <= 45% of full load | 39.5% (estimate) | R26 |
| SRAM enabled in an idle cycle | none | none in 2,000 idle cycles | bench `idle`, R26 |
| Static IR drop at the workload's power | top 2.0%, slice 0.4% | top 1.88%, slice 0.28% (estimates) | R26 |
| Static IR drop at 1.25 times full load | 3% a rail | VDD 1.87%, VSS 2.09% (estimates) | R26 |
| DRC | no class beyond a stock block's | clean at both levels | R20, R26 |
| LVS, equivalence, gate-level simulation, crossings | pass | pass at both levels | R26 |
| Slice utilization | 63% | 63.0% at the floorplan, 67.3% placed | R10, R26, `make check-targets` |
| Channels between slices | <= 12 um | 11.86 um | `make check-targets` |
| Scan chains | 36, at most 2,500 flops each | 32 of 830 to 834 flops, 4 of up to 2,479, each shifted | R26, `make check-scan` |
| Size | slice about 70,000 and top about 30,000 cells (planned) | slice 22,684, top 52,815 synthesized cells, 142,999 over all levels | R01, R26 |

## Status

The RTL is frozen (run R10), with one change since, the engine clock gate's enable under a core reset, which a reset test found (run R14). The slice's die is 94.338 x 157.14 um and the engine's 273.726 x 326.16 um. Both levels are built from this repository to GDS at full size, and CI (`make ci`) runs both flows through detailed routing and GDS.

Closed: both levels pass the sign-off command's whole run (SIGNOFF PASS, run R26, excerpts in `runs/signoff_mbe_slice.txt` and `runs/signoff_lovat_mbe.txt`) and its release run (run R27). The project's own checks all pass on the routed layouts: flat timing of both modes at SS, TT and FF with insertion and skew, the stream port latency window, the slice's clock report (insertion share, skew and clock path slew), SLVT share, clock gating share, idle and blur-off power, the drop map at 1.25 times full load, the four-state reset check, the scan shift through all 36 chains, the floorplan and scan targets, and the equivalence of both routed netlists with the RTL. The slice's share of the insertion, missed in release 1.1 at 310.4 ps, is met since the slice's clock tree is built of SLVT buffers and clock gates (run R23). A review of that change found the FIFO macros clocked early by the top's tree builder, which put the skew over every core-clock sink at 146.6 ps; they are now hung on the register tree, and the flat check judges every sink and also runs at TT (run R25, third review in `doc/design_review.rst`). The engine's DRC, open until release 1.0, was a fault of the slice's layout and is fixed (run R20).

Open: the neighbours' clock latency at FF (391 ps, with 361 to 419 ps accepted) is an assumption that the chip team must confirm. The remaining surviving mutants are shown to change nothing at the ports or to cost only power (run R07). Power and drop figures rest on the fake SRAM views with the specification's SRAM powers, so they are estimates. The engine's DRC runs on the 185 of its 924 windows that the sign-off command draws.

## Building and testing

The test command is `make ci`. It runs the reference model's self-test and checks that the committed test cases are what the model generates, runs the resets from random flop values, runs the sign-off command's lock, design, bench, mutation and coverage checks at both levels, synthesizes both levels and takes them at full size through placement, clock tree, detailed routing and GDS, runs the sign-off command's early checks on the placed databases, holds the placed designs to the floorplan and scan targets, fails on routed negative slack or router violations that `signoff/pending` does not list and on unrouted nets, runs the flat timing and latency window checks and their selftests, and proves both routed netlists equal to the RTL. `make signoff` rebuilds both levels and runs the whole sign-off command on each and the project's own checks; `make handoff` builds and checks the hand-off views of both levels (`doc/integration.rst` lists them). `.ci/run` installs what it needs and calls `make ci`.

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
| `signoff/` | sign-off configurations, the locked limits and the open items (`pending`) |
| `runs/` | table and records of the runs, layout pictures, drop maps |
| `tools/` | everything that names the team's tools |
