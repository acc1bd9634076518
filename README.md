# Lovat-MBE

Lovat-MBE is the motion-blur splat engine of a broadcast 3D DVE processor. It blurs one projectively transformed layer into 64 x 32 destination tiles: source pixels (10-bit YCbCr 4:4:4 with a 10-bit key) arrive with run headers on a 40-bit AXI4-Stream, wait in a FIFO of two 256x256 macros, and are mapped at shutter open and shutter close. Each mapped pixel becomes a streak of up to 64 samples, which four identical slices rasterize and accumulate in double-buffered register files, four lanes a slice, so that the engine retires 16 updates a cycle. A readout in each slice divides the sums by the weight and the top merges the slices into a 40-bit output stream. Registers are on AXI4-Lite. The engine is built in ASAP7 at 1.41 GHz as a top, `lovat_mbe`, with four copies of one hardened slice, `mbe_slice`, and 66 SRAM macros.

![routed top with its four slices and the FIFO macros in the spine](runs/lovat_mbe_final.png)

## Release

Release 1.0 is built from commit 0a982e3. Later commits add run records, documents and the layout pictures of that build, put the published stream port latency into the hand-off Liberty, and take out a pending row under which nothing failed. The slice `mbe_slice` is signed off, and passes the sign-off command's release run. The engine `lovat_mbe` is not signed off: its only open item is the sign-off command's DRC of the register files' pins inside the slices, a fault of the command that the project's own check stands in for, and its release run fails on that item (run R19).

## Targets and results

Figures come from the whole run R18 (`make signoff` from a clean checkout of commit 0a982e3) and the runs named in the last column, whose records are in `runs/`. Power and IR figures rest on the fake SRAM views and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, both modes, SS with 5% OCV | slack >= 0 | slice +10.2 ps, top +21.6 ps (sign-off); flat +6.7 ps | R18 |
| Hold at SS and FF, both modes | slack >= 0 | slice +8.8 ps, top +6.4 ps (sign-off); flat +8.7 ps at FF in both modes | R18 |
| Throughput at full load | >= 15.2 updates a cycle | 15.746 | bench `workload`, R18 |
| 1:1 layer (stated, not a limit) | | 0.986 source pixels a cycle | bench `layer11` |
| Insertion to every core-clock flop and SRAM | <= 0.640 ns | 0.418 ns at SS | R18, `make flat-timing` |
| Skew across the engine / within a slice | <= 0.120 / 0.060 ns | 0.049 / 0.021 ns at SS | R18, `make flat-timing` |
| Stream port registers against the neighbours' latency | within the published window | 317.7 to 369.5 ps in 300 to 436 ps (SS), 192.5 to 232.1 ps in 154 to 264 ps (FF) | R13, R18 |
| Clock path slew in the slice | <= 60 ps | 48.4 ps at SS, both modes | R15, R18 |
| SLVT share | <= 32% of cells | 0% | R18 |
| Flops behind clock gates | >= 90% | 99.8% | R18 |
| Idle standard-cell power | <= 15% of full load | 1.0% (estimate) | R18 |
| Blur off at one pixel a cycle | <= 45% of full load | 39.4% (estimate) | R18 |
| SRAM enabled in an idle cycle | none | none in 2,000 idle cycles | bench `idle`, R16 |
| Static IR drop at the workload's power | top 2.0%, slice 0.4% | top 1.88%, slice 0.29% (estimates) | R18 |
| Static IR drop at 1.25 times full load | 3% a rail | VDD 1.86%, VSS 2.10% (estimates) | R17 |
| DRC | no class beyond a stock block's | slice clean; top open on the register files' pins (a fault of the command), own check clean | R12, R18 |
| LVS, equivalence, gate-level simulation, crossings | pass | pass at both levels | R18 |
| Slice utilization | 63% | 63.0% at the floorplan, 67.3% placed | R10, `make check-targets` |
| Channels between slices | <= 12 um | 11.86 um | `make check-targets` |
| Scan chains | 36, at most 2,500 flops each | 32 of 830 to 834 flops, 4 of up to 2,479, each shifted | R18, `make check-scan` |
| Size | slice about 70,000 and top about 30,000 cells (planned) | slice 22,684, top 52,815 synthesized cells, 142,999 over all levels | R01, R18 |

## Status

The RTL is frozen (run R10), with one change since, the engine clock gate's enable under a core reset, which a reset test found (run R14). The slice's die is 94.338 x 157.14 um and the engine's 273.726 x 326.16 um. Both levels are built from this repository to GDS at full size, and CI (`make ci`) runs both flows through detailed routing and GDS.

Closed: the slice `mbe_slice` passes the sign-off command's whole run (SIGNOFF PASS, run R18, excerpt in `runs/signoff_mbe_slice.txt`). The engine passes every check of its whole run but DRC, among them setup and hold in both modes, power and IR, LVS, equivalence, gate-level simulation, mutants and the levels check. The project's own checks pass on the routed layouts: flat timing of both modes at SS and FF with insertion and skew, the stream port latency window, clock path slew, SLVT share, clock gating share, idle and blur-off power, the drop map at 1.25 times full load, the four-state reset check, the scan shift through all 36 chains, the floorplan and scan targets, the register files' pin columns, and the equivalence of both routed netlists with the RTL.

Open: the engine `lovat_mbe` is not signed off. The sign-off command draws a macro's pins only where the macro is placed in the level's own layout, so at the engine's level the register files inside the slices stay empty cells, and the slices' wires that end on their pins read as M4 width markers (26 of M4.W.3 in run R18). Drawing the pins into the slice's GDS from the kit's LEF makes the command count the LEF's own 24 nm gap from each pin to its supply strap as M4.S.2, at both levels (run R12). The rule stands in `signoff/pending` as a fault of the command, and `make check-macro-pins`, which runs the flow's deck along every register file's pin column with the pins drawn, stands in for it and passes. The neighbours' clock latency at FF (395 ps) is an assumption that the chip team must confirm. The remaining surviving mutants are shown to change nothing at the ports or to cost only power (run R07). Power and drop figures rest on the fake SRAM views with the specification's SRAM powers, so they are estimates.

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
