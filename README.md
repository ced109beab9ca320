# Autunite-IOMMU

Autunite-IOMMU is the I/O address translation unit of one PCIe Gen5 x16 stack of a server processor's host bridge. It translates 64-bit DMA addresses into 52-bit real addresses at one translation per cycle, with a 1.0 GHz core clock, on ASAP7 with the reduced M1 to M7 stack. A translation cache of four 256x128 ways, a routing table, a descriptor table and a two-way walk cache are SRAM macros. Misses are resolved by a walk engine that reads TCEs over an AXI4 read manager port, and the block is set up over an AXI4-Lite port.

![Routed layout of release 2.0, spare groups in yellow, run 027 (the same database as run 028)](runs/027-routed-spares.png)

**Status: release 2.0, signed off.** Release 2.0 is the next base layout. It takes the invalidate-all change of release 1.2 into the RTL and designs 96 groups of spare cells into the base layers, so that a later fix can be made in metal alone (Autunite-IOMMU specification, Spare cells). It was built and signed off by one clean single-pass `make signoff` of commit 7738eec into an empty build folder (run 028), and `signoff run signoff/iommu.toml --release` ran on that build. `signoff/pending` is empty.

| Target | Limit | Release 2.0 (run 028) |
|---|---|---|
| Sign-off verdict | `SIGNOFF PASS` | `SIGNOFF PASS iommu: 30 passed` (`make signoff`, exit 0), `--release`: `SIGNOFF PASS iommu: 31 passed` |
| Hit throughput, hit latency | 1000 per 1000 cycles, 6 cycles | 1000, 5 (sign-off `bench`) |
| Line and branch coverage | 90% | 99.4%, 98.8% (sign-off `coverage`) |
| Mutants caught, all / control | 85%, 70% | 29 of 30, 20 of 20 (sign-off `mutants`) |
| Gate-level runs, final netlist | all pass | 24 of 24 (sign-off `gatesim`) |
| Setup slack, func, slow / typical / fast | 0 ps | +11.6 / +171.5 / +244.1 ps, estimate |
| Hold slack, func / shift, worst corner | 0 ps | +4.4 ps / +4.3 ps (fast), estimate |
| Clock-pin slew, typical | at most 60 ps | 55.8 ps (sign-off `clocks`) |
| Port skew, core_clk, slow / typical / fast | at most 50 ps | 29.8 / 30.6 / 31.0 ps (sign-off `clocks`) |
| Static IR drop | at most 3% per rail | VDD 2.90%, VSS 2.47%, estimate (sign-off `ir`) |
| Router markers / DRC deck / LVS | none / none / pass | 0 / 0 / pass |
| Standard cells without spares / spares | planned 59,000 + 10% / their list | 64,677 (+9.6%) / 1,824 of 1,824, 66,501 in all (`checks/check_cells.py`) |
| Spares moved since legalization | 0 | 0 after every stage (`checks/check_spares.py`, 11 of 11) |
| SLVT share | at most 25% | 11.6% with the spares, 12.0% without (`checks/check_cells.py`) |
| Starting utilization, outline | 52%, 3:2 at most 31,390 um2 | 51.56%, 216.864 x 144.720 um (`checks/check_floorplan.py`, 9 of 9) |
| M6 / M7 strap share | at most 20% / 35% | 15.7% / 31.0% |
| Scan shift, 16 chains | all pass | 16 of 16, 96 spare flip-flops skipped (`make scan-sim`) |
| Timing models against flat timing | within 5 ps | widest 2.02 ps, both modes, every corner (`make check-model`) |
| Power, workload, typical | none set | 46.2 mW: clock network 12.8, registers 6.1, combinational 4.7, macros 22.6 (Liberty only), leakage 1.26; spares 0.002 mW, 0.16% of leakage (`make power-split`, run 027's database) |

The spares stand in 96 groups of 19 LVT cells on a 16.2 by 13.5 um lattice, every standard cell within 17.6 um of a group. Their inputs are tied low inside the group, their outputs are open, the flop and clock gate have their clock pins tied low, gates and ties are dont_touch, and every spare is FIRM from legalization on. The planned size of release 2.0 is 59,000 instances, raised from 58,000 with the growth of the synthesized netlist (54,661 cells against 53,780 for release 1.1). Sign-off's own power figure (70.8 mW) adds the estimated macro power of the specification. Figures that rest on the typical-only SRAM timing views or on estimated macro power are estimates. Runs 024 to 027 found and mended what run 023 left open (the record of run 028).

Open: IR drop on VDD is 2.90% against the 3% limit, and fast-corner hold is +4.3 ps, less than release 1.1's +6.5 ps. Release 1.1's figures for comparison: setup +16.2 ps, hold +6.5 ps, IR 2.38%, 61,952 cells (run 018).

## Earlier releases

Release 1.2 (commit e041ec2, runs 019 and 020) added invalidate all as a functional ECO on the routed database of release 1.1: 36 cells, no base-layer cell moved, 218 nets routed again, `SIGNOFF PASS iommu_inv_all: 30 passed`. Its ECO configuration lives at that commit; `make signoff` there builds and signs off releases 1.1 and 1.2.

Release 1.1 (commit ef36209 and its record commit 1470536, runs 017 and 018) kept the layout of release 1.0 and handed over new timing models and constraints. Its clean single-pass `make signoff` took 8,012 s and ended `SIGNOFF PASS iommu: 30 passed`; `signoff run --release` on that build passed 31 of 31. `make signoff` at commit ef36209 rebuilds it.

Release 1.0 (commit be7e9d5, run 016) was the first signed-off layout. What was closed on the way from the first whole sign-off run (run 012) is recorded in runs 013 to 016.

## Using the repository

You need the tools installed on this machine: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform, and the `signoff` command, which is the project's sign-off tool. `rumur` (Debian package) is needed for `make model` only.

The test command is `make ci`. It runs the sign-off tool's lock, design, bench, coverage and mutant checks on the RTL, the four-state reset check, the flow through global placement, scan stitching and the spare cells, the spare check, the sign-off tool's early check of the constraints on that database, and the floorplan check. It took 753 s on a clean clone of commit 7738eec.

`make signoff` builds everything from the RTL to `build/flow/9_eco.gds` and the hand-off views (`make views`), runs `signoff run signoff/iommu.toml --record` (which rewrites `runs/signoff.csv`), then the timing-model check, the floorplan check, the cell check, the spare check and the scan shift simulation on the final database, and fails at the end if any step missed. The spare check also runs after every flow stage from scan stitching on. From a clean checkout it took 7,681 s on 15 cores (run 028); the single-pass builds of earlier releases took 8,012 s (run 018) to 9,614 s (run 020, two releases) on this machine and 17,893 s on another machine of the same kind. Most of the spread is in the clock stage, whose late-clock step times its candidate registers one at a time on one thread. It needs about 20 GB of memory for detailed routing. `make power-split DB=build/flow/9_eco.odb` reports the workload power split (about 13 minutes).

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
- `views/`: the committed abstract LEF, Liberty models and constraints of release 2.0, equal to what `make views` rebuilds
- `runs/`: the runs table (`runs/runs.csv`) and a record of each run that decided something
