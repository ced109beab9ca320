# Autunite-IOMMU

Autunite-IOMMU is the I/O address translation unit of one PCIe Gen5 x16 stack of a server processor's host bridge. It translates 64-bit DMA addresses into 52-bit real addresses at one translation per cycle, with a 1.0 GHz core clock, on ASAP7 with the reduced M1 to M7 stack. A translation cache of four 256x128 ways, a routing table, a descriptor table and a two-way walk cache are SRAM macros. Misses are resolved by a walk engine that reads TCEs over an AXI4 read manager port, and the block is set up over an AXI4-Lite port.

![Routed layout, run 016](runs/016-routed.png)

**Status: signed off, release 1.2.** Release 1.2 adds invalidate all as a functional ECO on the layout of release 1.1. One clean, single-pass `make signoff` of commit 01cef75 built both releases and ended `SIGNOFF PASS iommu: 30 passed` and `SIGNOFF PASS iommu_inv_all: 30 passed`, with every project check passing on both layouts (run 020). The block is routed at full size on M1 to M7 and streamed to GDS. Release 1.1 keeps the layout of release 1.0 (run 016) and replaces the timing models and constraints; one clean, single-pass `make signoff` of commit 1470536 ended `SIGNOFF PASS iommu: 30 passed` with every project check passing, and the release run on the same build ended `SIGNOFF PASS iommu: 31 passed` (run 018). The figures in the first table below are those of release 1.1 (run 016); runs 018 and 020 rebuilt the same layout, byte for byte, and its sign-off run gave the same figures. Figures that rest on the typical-only SRAM timing views (setup and hold slack) or on the estimated macro power (power, IR drop) are estimates, as the sign-off tool notes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit throughput | at least 1000 per 1000 cycles | 1000 | sign-off `bench`, run `workload` (016) |
| Hit latency | at most 6 cycles | 5 | sign-off `bench`, run `workload` (016) |
| Line and branch coverage | 90% | 99.4%, 99.0% | sign-off `coverage` (016) |
| Mutants caught, all / control | 85%, 70% | 29 of 30, 20 of 20 | sign-off `mutants` (016) |
| Gate-level runs, final netlist | all pass | 24 of 24 | sign-off `gatesim` (016) |
| Setup slack, routed, slow / typical / fast | 0 ps | +16.2 / +151 / +218 ps, estimate | sign-off `slack` (016) |
| Hold slack, routed, worst of both modes | 0 ps | +6.5 ps (fast), estimate | sign-off `slack` (016) |
| Setup and hold uncertainty, OCV | 25 ps, 8 ps, 5% | as set in the SDC | sign-off `sdc` (016) |
| Clock-pin slew, typical | at most 60 ps | 41.2 ps | sign-off `clocks` (016) |
| Static IR drop | at most 3% per rail | VDD 2.29%, VSS 2.38%, estimate | sign-off `ir` (016) |
| Power, workload, typical | none set | 67.6 mW, estimate | sign-off `power` (016) |
| Router markers / DRC deck | none | 0 / 0 | sign-off `routing`, `drc` (016) |
| Global-route overflow | none | 0 at 25.8% usage | run 016 |
| Outline | 3:2, at most 31,390 um2 | 216.864 x 144.720 um (31,385 um2) | sign-off `goals` (016) |
| Starting utilization | 52% | 51.47% | `checks/check_floorplan.py` (016) |
| M6 / M7 strap share | at most 20% / 35% | 15.7% / 31.0% | `checks/check_floorplan.py` (016) |
| SLVT share | at most 25% | 10.0% of standard cells | `checks/check_cells.py` (016) |
| Shapes on M8, M9, V7, V8 | none | none in the GDS | `checks/check_layers.py` (016) |
| Scan shift, 16 chains | all pass | 16 of 16 | `make scan-sim` (016) |
| Timing models against flat timing, early and late | within 5 ps | worst 3.59 ps, two modes, three corners, two driver cases | `make check-model` (017, 018) |
| Placed instances | about 48,000 | 61,952 standard cells at 16 contexts | `checks/check_cells.py` (016) |

The requirement plans about 48,000 instances. Even at the smallest accepted count of miss contexts (16) the placed design has more, so the specification corrects the planned size to about 56,000, and to about 58,000 with the closure cells (late clock buffers and hold buffers), and the final count is 6.8% above that. Sign-off's locked `cells = 96000` is a ceiling on the synthesized count (53,772), set at twice the estimate because synthesis settings alone move the count by half. One of sign-off's 30 mutants (in a walk arbiter's mask) survives the port-level bench; an assertion in the arbiter catches it in simulation, and `doc/verification.rst` explains why sign-off's mutant still survives.

## Release 1.2

Release 1.2 adds one command, invalidate all (`INV_CMD` bit 2, `CONFIG[20]` reads 1), and is made as a functional ECO on the routed database of release 1.1, the way a change arrives after hand-off. The release 1.1 RTL, testbench, constraints and flow stay as they are, so `make` still rebuilds the start database; the change lives in `eco/inv_all/` as an RTL patch, a testbench patch, a hand-made netlist patch (`netlist.txt`) and the ECO scripts, and `flow/README.rst` (Release 1.2 ECO) describes the steps. The patch adds one state bit (`match_all`), one or two gates after each endpoint comparison of the invalidation sequence (4 way clears, 16 context marks, 2 walk-cache blocks), five gates for the `INV_CMD` check and one for `CONFIG[20]`: 34 cells, plus 2 buffers on the new nets. No start cell moved, was removed or resized. The new flop hangs on the ungated `core_clk` leaf of `u_inval.by_page` and sits after it in scan chain 6, which grows from 693 to 694 flops. 218 nets were routed again with every other wire held: 115 whose pins changed, 84 held nets that crossed a new cell on M1, V1 or M2, and 19 held nets beside the three markers of the first routing round. Sign-off's configuration is `signoff/iommu_inv_all.toml`, with a frozen table and goals generated from the patch (`eco/inv_all/frozen.toml`).

The figures below are those of sign-off of `signoff/iommu_inv_all.toml` on the working build of run 019. Run 020 rebuilt the same ECO database, byte for byte, from a clean checkout of commit 01cef75 in one pass of `make signoff` (9,614 s), and its two sign-off runs left `runs/signoff.csv` unchanged. Figures that rest on the typical-only SRAM views or on the estimated macro power are estimates, as for release 1.1.

| Target | Limit | Release 1.2 | Release 1.1 | Source |
|---|---|---|---|---|
| Sign-off verdict | `SIGNOFF PASS` | `SIGNOFF PASS iommu_inv_all: 30 passed` | `SIGNOFF PASS iommu: 30 passed` | `signoff run` (019 and 020; 018 and 020) |
| Project checks on the layout: floorplan, cells, scan shift, model check | pass | 9 of 9, 3 of 3, 16 of 16 chains, 12 of 12 (worst 3.59 ps) | the same | `make signoff` (020) |
| Invalidate-all runs on the RTL and the ECO netlist | all pass | 12 of 12 and 24 of 24 | not applicable | sign-off `bench`, `gatesim` (019) |
| Equivalence of the patched netlist with the resynthesized patched RTL | proved | 6 of 6 items | not applicable | sign-off `equiv` (019) |
| Hit throughput, hit latency | 1000 per 1000 cycles, 6 cycles | 1000, 5 | 1000, 5 | sign-off `bench` (019) |
| Line and branch coverage of the patched RTL | 90% | 99.4%, 98.8% | 99.4%, 99.0% | sign-off `coverage` (019) |
| Mutants caught, all / control | 85%, 70% | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off `mutants` (019) |
| Cells added, removed, resized, moved | goals from the patch: 36, 0, 0 | 36, 0, 0, 0 | not applicable | sign-off `frozen`, `goals` (019) |
| Nets routed again | goal from the patch: 218 | 215 | not applicable | sign-off `frozen`, `goals` (019) |
| Frozen: ports, pins, pin order, outline, placement, clock tree, M7 and V6 | unchanged but the listed exceptions | 9 of 9 items | not applicable | sign-off `frozen` (019) |
| Setup slack, slow / typical / fast | 0 ps | +14.8 / +151 / +219 ps, estimate | +16.2 / +151 / +218 ps | sign-off `slack` (019) |
| Hold slack, worst of both modes | 0 ps | +5.4 ps (shift, fast), estimate | +6.5 ps | sign-off `slack` (019) |
| Clock-pin slew, typical; added flop, slow and fast | at most 60 ps | 41.2 ps; 22.6 ps | 41.2 ps | sign-off `clocks`; ECO finish report (019) |
| Shift-mode hold on the new scan connections | 8 ps margin | +22.1 ps | not applicable | `shift_check.tcl` (019) |
| Static IR drop | at most 3% per rail | 2.38%, estimate | 2.38% | sign-off `ir` (019) |
| Router markers / DRC deck / LVS | none | 0 / 0 / pass | 0 / 0 / pass | sign-off `routing`, `drc`, `lvs` (019) |


## Release 1.1

Release 1.1 keeps the layout of release 1.0 and hands over new timing models and constraints (runs 017 and 018). For each mode (func, shift) and corner there is a pair of Liberty libraries, early and late, characterized at the pin without the constraints' drivers and loads and with the block's derates inside, and the mode's SDC as sign-off reads it at that corner, with its reference registers named and no file sourced. `make check-model` holds every port's setup and hold slack from the models to the flat timing within 5 ps in both modes at three corners, with two sets of drivers and loads; `doc/integration.rst` (Hand-off views) tells how to read them.

| Run | Verdict |
|---|---|
| `make signoff`, clean clone of 943535d, single pass (run 017) | 9,047 s, `SIGNOFF FAIL iommu: 29 passed; failed: rebuilt`: five resolved SDCs held their SRAM derate lines in another order; every project check passed, layout identical to run 016 |
| commit f491665 (derate lines in a fixed order), `make views` again in that folder, `signoff run --release` | 688 s and 1,111 s, `SIGNOFF PASS iommu: 31 passed; not applicable: frozen, antenna, levels`, all 20 views equal to the rebuild; not a single pass |
| `make signoff`, clean clone of 1470536, empty build folder, single pass (run 018) | 8,012 s (6,404 s to the GDS, clock stage 2,101 s), `SIGNOFF PASS iommu: 30 passed; not applicable: frozen, antenna, levels, record`, every project check passed, all 20 views equal to the rebuild, `runs/signoff.csv` unchanged |
| `signoff run --release` on that build, nothing changed in between (run 018) | 841 s, `SIGNOFF PASS iommu: 31 passed; not applicable: frozen, antenna, levels`, rebuilt 20 of 20, record 17 of 17 |

Release 1.1 is recorded from run 018: the layout is that of release 1.0, byte for byte, and its figures are unchanged. Nothing is open in `signoff/pending`.

## Release 1.0

Release 1.0 is the build of run 016. Its flow ran from a clean clone of commit 02e788b into an empty build folder and took 8,526 s to its first sign-off run, which found one tie cell with a 198-pin net over the slew limit and a fault entry that could not run on a clean copy. After both fixes (commit 12fed4f), `make signoff` ran again in the same folder, and only the ECO stage and the steps after it ran. Its sign-off run gave `SIGNOFF PASS iommu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`. The views of that build were then committed (commit be7e9d5), and a whole sign-off run with the views held equal to a rebuild gave the verdict below. Nothing is open in `signoff/pending`.

| Run | Verdict |
|---|---|
| `make signoff`, clean clone of 02e788b to the first sign-off | 8,526 s, `SIGNOFF FAIL`: one tie net over the slew limit, one fault entry that could not run |
| `make signoff` again after commit 12fed4f (ECO stage onward) | 3,036 s, `SIGNOFF PASS iommu: 29 passed`, project checks pass |
| `signoff run --record`, views committed (be7e9d5) | 1,557 s, `SIGNOFF PASS iommu: 30 passed; not applicable: frozen, antenna, levels, record` |
| `signoff run --release` | 1,494 s, `SIGNOFF PASS iommu: 31 passed; not applicable: frozen, antenna, levels` |

What was closed since run 012: setup at the slow corner (-11.5 to +16.2 ps) by clocking the capture registers of the merge-or-allocate decision late, shift-mode hold (-1.1 to +6.5 ps) by timing the gated registers in the shift-mode repair and an 8 ps margin, the VSS drop (3.58% to 2.38%) by seven M7 VSS straps over the walk cache, and the M4 marker between the walk-cache macros by a 48 nm gap. The runs behind each change are 013 to 016 in `runs/`.

## Using the repository

You need the tools installed on this machine: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform, and the `signoff` command, which is the project's sign-off tool. `rumur` (Debian package) is needed for `make model` only.

The test command is `make ci`. It runs the sign-off tool's lock, design, bench, coverage and mutant checks on the RTL, its lock, design and bench checks on the patched release 1.2 sources, the four-state reset check, the flow through global placement and scan stitching, the sign-off tool's early check of the constraints on that database, and the floorplan check. It took 766 s on a clean clone of commit 01cef75.

`make signoff` builds everything from the RTL to `build/flow/9_eco.gds` and the hand-off views (`make views`), runs `signoff run signoff/iommu.toml --record` (which rewrites `runs/signoff.csv`), then the timing-model check, the floorplan check, the cell check and the scan shift simulation on the final database. It then does the same for release 1.2 (`make eco-signoff`): the ECO to `build/eco/inv_all/10_eco.gds`, its views, its frozen table, the shift-mode check of the new scan connections, `signoff run signoff/iommu_inv_all.toml --record` and the same project checks on the ECO database. It fails at the end if any step of either release missed. From a clean checkout it takes 2.7 to 5.5 hours on 15 cores: 9,614 s in run 020 for both releases (6,919 s of it for release 1.1, clock stage 1,621 s), and for release 1.1 alone 8,012 s in run 018 (clock stage 2,101 s), 9,047 s in run 017 (2,134 s) and 8,526 s in run 016 (2,487 s) on this machine, and 17,893 s on another machine of the same kind (clock stage 5,632 s). Most of the spread is in the clock stage, whose late-clock step times its candidate registers one at a time on one thread. It needs about 20 GB of memory for detailed routing.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing |
| `make scan-sim DB=...`, `make check-cells DB=...` | scan shift simulation and cell targets on a flow database |
| `make cts`, `make global_route`, `make detail_route`, `make finish`, `make eco` | the back-end stages, to `9_eco.gds` |
| `make route_image` | a picture of the final layout |
| `make views`, `make check-model` | the hand-off views in `build/views/` (timing models, resolved constraints, abstract, notes; committed under `views/`) and the check of the timing models against the flat timing |
| `make bench` | the testbench runs on the RTL |
| `make place` | synthesis and the flow through placement |
| `make model` | the protocol models (outside CI) |
| `make eco`, `make eco-views`, `make eco-check-model`, `make eco-scan-sim`, `make eco-image` | release 1.2: the patched sources and their synthesis, the ECO to `10_eco.gds`, its views (committed under `views/inv_all/`), the model check and the scan shift simulation on it, and its picture |
| `make eco-function` | sign-off's lock, design and bench checks of the release 1.2 sources (part of `make ci`) |
| `make signoff` | everything to GDS for both releases, both sign-off runs and the project's checks |

`build/` holds every result and may be a link to a cache folder. Each stage reruns only when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the specification, with the pipeline, clocking, resets and floorplan
- `doc/interface.rst`: ports, registers and the outcome of every request
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/verification.rst`: the testbench runs
- `doc/constraints.rst`, `doc/checks.rst`: timing budgets and the project's own checks
- `doc/protocol_models.rst`: the Murphi models of the fill, merge and invalidation rules
- `flow/README.rst`: the flow stages
- `flow/iommu_pins.txt`: the pin order of both edges, handed over with the block
- `doc/integration.rst`: integration notes for the chip team
- `views/`: the committed abstract LEF and Liberty models of release 1.1, equal to what `make views` rebuilds; `views/inv_all/` holds those of release 1.2 and the checksums of its GDS, SPEF and netlist
- `eco/inv_all/`: the release 1.2 change (RTL and testbench patches, the netlist patch, the ECO scripts and the frozen table)
- `runs/`: the runs table (`runs/runs.csv`) and a record of each run that decided something
