# Autunite-IOMMU

Autunite-IOMMU is the I/O address translation unit of one PCIe Gen5 x16 stack of a server processor's host bridge. It translates 64-bit DMA addresses into 52-bit real addresses at one translation per cycle, with a 1.0 GHz core clock, on ASAP7 with the reduced M1 to M7 stack. A translation cache of four 256x128 ways, a routing table, a descriptor table and a two-way walk cache are SRAM macros. Misses are resolved by a walk engine that reads TCEs over an AXI4 read manager port, and the block is set up over an AXI4-Lite port.

![Routed layout, run 012](runs/012-routed.png)

**Status: not signed off.** The RTL is frozen. The block is routed at full size and streamed to GDS, and the whole sign-off run in both modes (func and shift, slow, typical and fast corners) has been made on that GDS by `make signoff` in a clean clone (run 012: a full build, then a rebuild from the clock-tree stage after three flow fixes that the first sign-off run called for). Sign-off passed 25 of its checks, among them function, coverage, mutants, gate-level simulation on the final netlist, equivalence with the RTL and with synthesis, structure, crossings, clocks, electrical rules, DRC, LVS, power and the grid. Three checks fail on four items, and each item is listed in `signoff/pending` with its figure and cause, so the run ends `SIGNOFF OPEN iommu (not signed off): 25 passed; open: routing, ir, slack`:

- setup at the slow corner, -11.5 ps on 6 endpoints: the cache ways' read data into the enables of the pending entries' clock gates;
- hold in shift mode at the fast corner, -1.1 ps on 4 AXI4-Lite inputs timed against `scan_clk`;
- static drop on VSS, 3.58% against 3%, at the walk cache in the north-east corner (VDD 2.73%);
- one router marker between the two abutted walk-cache macros, which no routing can mend; the gap that mends it waits for a placement that keeps its timing when the macro outline changes (run 011).

The figures come from run 012, whose flow scripts are those of commit 47f47c6.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit throughput | at least 1000 per 1000 cycles | 1000 | sign-off `bench`, run `workload` (012) |
| Hit latency | at most 6 cycles | 5 | sign-off `bench`, run `workload` (012) |
| Line and branch coverage | 90% | 99.4%, 99.0% | sign-off `coverage` (012) |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off `mutants` (012) |
| Gate-level runs, final netlist | all pass | 24 of 24 | sign-off `gatesim` (012) |
| Setup slack, routed, slow / typical / fast | 0 ps | -11.5 / +173 / +249 ps | sign-off `slack` (012), open |
| Hold slack, routed, worst of both modes | 0 ps | -1.1 ps (shift, fast); func +0.9 ps | sign-off `slack` (012), open |
| Clock-pin slew, typical | at most 60 ps | 38.7 ps | sign-off `clocks` (012) |
| Static IR drop | at most 3% per rail | VDD 2.73%, VSS 3.58% | sign-off `ir` (012), open |
| Power, workload, typical | none set | 66.05 mW | sign-off `power` (012) |
| Router markers / DRC deck | none | 1 / 0 | sign-off `routing`, `drc` (012), open |
| Global-route overflow | none | 0 at 25.5% usage | run 012 |
| Starting utilization | 52% | 51.47% | `checks/check_floorplan.py` (012) |
| Outline | 3:2 | 216.864 x 144.720 um (31,385 um2) | sign-off figures (012) |
| M6 / M7 strap share | at most 20% / 35% | 15.7% / 28.6% | `checks/check_floorplan.py` (012) |
| SLVT share | at most 25% | 5.6% of standard cells | `checks/check_cells.py` (012) |
| Shapes on M8, M9, V7, V8 | none | none in the GDS | `checks/check_layers.py` (012) |
| Scan shift, 16 chains | all pass | 16 of 16 | `make scan-sim` (012) |
| Placed instances | about 48,000 | 61,197 standard cells at 16 contexts | `checks/check_cells.py` (012) |

The requirement plans about 48,000 instances. Even at the smallest accepted count of miss contexts (16) the placed design has more, so the specification corrects the planned size to about 56,000, and the final count is 9.3% above that. Sign-off's locked `cells = 96000` is a ceiling on the synthesized count, set at twice the estimate because synthesis settings alone move the count by half. The planned size that `checks/check_cells.py` measures is the specification's, about 56,000 placed instances. One of sign-off's 30 mutants (in a walk arbiter's mask) survives the bench; `doc/verification.rst` gives the reasoning and the test that was tried.

## Using the repository

You need the tools installed on this machine: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform, and the `signoff` command, which is the project's sign-off tool. `rumur` (Debian package) is needed for `make model` only.

The test command is `make ci`. It runs the sign-off tool's lock, design, bench, coverage and mutant checks on the RTL, the four-state reset check, the flow through global placement and scan stitching, the sign-off tool's early check of the constraints on that database, and the floorplan check. It took 946 s on a clean clone of commit 47f47c6.

`make signoff` builds everything from the RTL to `build/flow/9_eco.gds`, runs `signoff run signoff/iommu.toml --record` (which rewrites `runs/signoff.csv`), then the floorplan check, the cell check and the scan shift simulation on the final database, and fails at the end if any of them missed. From a clean checkout of commit 976894f it took 6,170 s on 15 cores, and the rebuild from the clock-tree stage on commit 47f47c6 took 5,556 s (run 012). It needs about 20 GB of memory for detailed routing.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing |
| `make scan-sim DB=...`, `make check-cells DB=...` | scan shift simulation and cell targets on a flow database |
| `make cts`, `make global_route`, `make detail_route`, `make finish`, `make eco` | the back-end stages, to `9_eco.gds` |
| `make route_image` | a picture of the final layout |
| `make bench` | the testbench runs on the RTL |
| `make place` | synthesis and the flow through placement |
| `make model` | the protocol models (outside CI) |
| `make signoff` | everything to GDS, the whole sign-off run and the project's checks |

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
- `runs/`: the runs table (`runs/runs.csv`) and a record of each run that decided something
