# Autunite-IOMMU

Autunite-IOMMU is the I/O address translation unit of one PCIe Gen5 x16 stack of a server processor's host bridge. It translates 64-bit DMA addresses into 52-bit real addresses at one translation per cycle, with a 1.0 GHz core clock, on ASAP7 with the reduced M1 to M7 stack. A translation cache of four 256x128 ways, a routing table, a descriptor table and a two-way walk cache are SRAM macros. Misses are resolved by a walk engine that reads TCEs over an AXI4 read manager port, and the block is set up over an AXI4-Lite port.

![Routed layout of release 2.1, spare groups in yellow, run 029](runs/029-routed-spares.png)

**Status: release 2.1, sign-off tool passed, size target missed.** Release 2.1 is a new layout of the release 2.0 design with three changes: waiting requests are answered and Done contexts are filled in turn, so that no answer waits without bound and INV_BUSY always falls (Autunite-IOMMU specification, Answers); the nets of the `cfg_clk` delay chain are named apart from their buffers; and the views hand over the insertion delays of both clocks and the skew allowed between the `core_clk` and `cfg_clk` pins (Autunite-IOMMU integration notes, Pin skew). The layout was built by `make signoff` of commit 582e7b5 into an empty build folder (run 029), and `make signoff` of commit dfa1ba4 in that folder, where no flow stage's inputs had changed, gave `SIGNOFF PASS iommu: 30 passed` from the sign-off tool. Every project check passed except the cell check: the block misses the requirement's size of about 48,000 instances, so `make signoff` ends with a failed step and the release is not signed off. The miss stands in `signoff/pending` under `cells`.

| Target | Limit | Release 2.1 (run 029) |
|---|---|---|
| Sign-off verdict | `SIGNOFF PASS` | `SIGNOFF PASS iommu: 30 passed` (`make signoff`, which then fails on the cell check), `--release`: `SIGNOFF PASS iommu: 31 passed` |
| Instances | about 48,000 plus eight SRAM macros (cell check: 52,800 standard cells without the spares) | **missed**: 58,879 standard cells without the spares (+22.7%), 60,703 with the 1,824 spares (+26.5%) (`checks/check_cells.py`) |
| Hit throughput, hit latency | 1000 per 1000 cycles, 6 cycles | 1000, 5 (sign-off `bench`) |
| Line and branch coverage | 90% | 99.4%, 98.8% (sign-off `coverage`) |
| Mutants caught, all / control | 85%, 70% | 29 of 30, 20 of 20 (sign-off `mutants`) |
| Gate-level runs, final netlist | all pass | 24 of 24 (sign-off `gatesim`) |
| Setup slack, func, slow / typical / fast | 0 ps | +17.6 / +174.6 / +242.6 ps, estimate |
| Hold slack, func / shift, worst corner | 0 ps | +4.6 ps / +2.2 ps (fast), estimate |
| Clock-pin slew, typical | at most 60 ps | 44.2 ps (sign-off `clocks`) |
| Port skew, core_clk, slow / typical / fast | at most 50 ps | 14.4 / 13.2 / 13.6 ps (sign-off `clocks`) |
| Static IR drop | at most 3% per rail | VDD 2.21%, VSS 2.34%, estimate (sign-off `ir`) |
| Router markers / DRC deck / LVS | none / none / pass | 0 / 0 / pass |
| Spares moved since legalization | 0 | 0 after every stage (`checks/check_spares.py`, 11 of 11) |
| SLVT share | at most 25% | 4.8% with the spares, 4.9% without (`checks/check_cells.py`) |
| Starting utilization, outline | 52%, 3:2 at most 31,390 um2 | 51.70%, 216.864 x 144.720 um (`checks/check_floorplan.py`, 9 of 9) |
| M6 / M7 strap share | at most 20% / 35% | 15.7% / 31.0% (`checks/check_floorplan.py`) |
| Scan shift, 16 chains | all pass | 16 of 16 chains, 96 spare flip-flops skipped (`make scan-sim`) |
| Timing models against flat timing | within 5 ps | widest 2.53 ps, both modes, every corner (`make check-model`) |
| Allowed `cfg_clk` pin skew against `core_clk`, slow / typical / fast | none set | later by at most 27.7 / 17.1 / 6.9 ps, earlier by at most 89.7 / 56.8 / 33.9 ps (`make views`) |

The spares stand in 96 groups of 19 LVT cells on a 16.2 by 13.5 um lattice, every standard cell within 17.6 um of a group. Their inputs are tied low inside the group, their outputs are open, the flop and clock gate have their clock pins tied low, gates and ties are dont_touch, and every spare is FIRM from legalization on. The workload power at the typical corner is 40.5 mW: clock network 7.1, registers 6.2, combinational logic 4.6, macros 22.6 (Liberty only), leakage 1.22, of which the spares take 0.002 mW or 0.16% (`make power-split`, run 029). Sign-off's own power figure (65.1 mW) adds the estimated macro power of the specification. Figures that rest on the typical-only SRAM timing views or on estimated macro power are estimates. The record of run 029 gives the causes, the builds and what stayed unchecked.

Open:
- The size target is missed by 22.7% without the spares and 26.5% with them, at the smallest accepted context count (Autunite-IOMMU specification, Size).
- The verdict comes from a second `make signoff` in the build folder of run 029 at commit dfa1ba4, not from one clean single pass of that commit. No flow stage ran in it, because the stages' inputs were unchanged in content.
- The fill staging among Done contexts rotates, but no test drives it into the case that the rotation mends (verification plan, Not covered).
- Hold at the fast corner is +2.2 ps in shift mode and +4.6 ps in func mode, and a `cfg_clk` edge may arrive at most 6.9 ps after the `core_clk` edge at that corner.
- The incremental ECO and the serial late-clock step of the clock stage are unchanged, and sign-off's mutant 10 survives (verification plan, Surviving mutants).

## Earlier releases

Release 2.0 (commit 7738eec, record commit ad7a714, run 028) was the first layout with spare cells and with invalidate all in the RTL. Its clean single-pass `make signoff` took 7,681 s and ended `SIGNOFF PASS iommu: 30 passed`, with every project check passing against the planned size of that time; `make signoff` at commit 7738eec rebuilds it.

Release 1.2 (commit e041ec2, runs 019 and 020) added invalidate all as a functional ECO on the routed database of release 1.1: 36 cells, no base-layer cell moved, 218 nets routed again, `SIGNOFF PASS iommu_inv_all: 30 passed`. Its ECO scripts and patches are kept in `eco/` outside the build, and they run at that commit, where `make signoff` builds and signs off releases 1.1 and 1.2.

Release 1.1 (commit ef36209 and its record commit 1470536, runs 017 and 018) kept the layout of release 1.0 and handed over new timing models and constraints. Its clean single-pass `make signoff` took 8,012 s and ended `SIGNOFF PASS iommu: 30 passed`; `signoff run --release` on that build passed 31 of 31. `make signoff` at commit ef36209 rebuilds it.

Release 1.0 (commit be7e9d5, run 016) was the first signed-off layout. What was closed on the way from the first whole sign-off run (run 012) is recorded in runs 013 to 016.

## Using the repository

You need the tools installed on this machine: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform, and the `signoff` command, which is the project's sign-off tool. `rumur` (Debian package) is needed for `make model` only, and `xvfb` (Debian package) for `make route_image`.

The test command is `make ci`. It runs the sign-off tool's lock, design, bench, coverage and mutant checks on the RTL, the four-state reset check, the flow through global placement, scan stitching and the spare cells, the spare check, the sign-off tool's early check of the constraints on that database, and the floorplan check. It took 1,764 s on a clean clone of commit 197a9f3 with an empty `HOME`, while a flow run and view characterization shared the machine (753 s alone, on commit 7738eec).

`make signoff` builds everything from the RTL to `build/flow/9_eco.gds` and the hand-off views (`make views`), runs `signoff run signoff/iommu.toml --record` (which rewrites `runs/signoff.csv`), then the timing-model check, the floorplan check, the cell check, the spare check and the scan shift simulation on the final database, and fails at the end if any step missed. It fails now on the cell check, because the block misses its size target (`signoff/pending`, `cells`). The spare check also runs after every flow stage from scan stitching on. From a clean checkout it took 7,681 s on 15 cores for release 2.0 (run 028); the single-pass builds of earlier releases took 8,012 s (run 018) to 9,614 s (run 020, two releases) on this machine and 17,893 s on another machine of the same kind. Most of the spread is in the clock stage, whose late-clock step times its candidate registers one at a time on one thread. It needs about 20 GB of memory for detailed routing. `make power-split DB=build/flow/9_eco.odb` reports the workload power split (about 13 minutes).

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
| `make power-split DB=...` | the workload power split at the typical corner, with the spares' share of leakage |
| `make signoff` | everything to GDS, sign-off and the project's checks |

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
- `views/`: the committed abstract LEF, Liberty models, constraints and notes of release 2.1, equal to what `make views` rebuilds
- `eco/`: the scripts and patches of the release 1.2 ECO, kept outside the build, with the commit at which they run
- `runs/`: the runs table (`runs/runs.csv`) and a record of each run that decided something
