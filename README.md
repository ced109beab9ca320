# Autunite-IOMMU

Autunite-IOMMU is the I/O address translation unit of one PCIe Gen5 x16 stack of a server processor's host bridge. It translates 64-bit DMA addresses into 52-bit real addresses at one translation per cycle, with a 1.0 GHz core clock, on ASAP7 with the reduced M1 to M7 stack. A translation cache of four 256x128 ways, a routing table, a descriptor table and a two-way walk cache are SRAM macros. Misses are resolved by a walk engine that reads TCEs over an AXI4 read manager port, and the block is set up over an AXI4-Lite port.

![Placed layout, run 008](runs/008-placement.png)

**Status: not signed off.** The block is placed and globally routed at full size and its RTL, testbench, protocol models and constraints pass their checks. Detailed routing, GDS and the whole sign-off run have not been completed, so every layout and power target below that needs them is open. Open items are listed in `signoff/pending`. The function figures come from sign-off runs on commit f8e83e2, and the layout figures from the flow runs recorded in `runs/` with the scripts of commit 2d216f6.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit throughput | at least 1000 per 1000 cycles | 1000 | sign-off `bench`, run `workload` |
| Hit latency | at most 6 cycles | 5 | sign-off `bench`, run `workload` |
| Line and branch coverage | 90% | 99.4%, 99.0% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off `mutants` |
| Setup slack, slow corner, placed, ideal clocks | 0 ps (sign-off: routed) | -2.8 ps | run 007 |
| Setup and hold after clock tree and global route | 0 ps (sign-off: routed) | -15.2 ps setup, +2.6 ps hold | run 009 |
| Global-route overflow | none | 0 at 25.5% usage | run 009 |
| Clock-pin slew, typical | at most 60 ps | 39.0 ps after the tree | run 009 |
| Starting utilization | 52% | 52.5% | `checks/check_floorplan.py`, run 004 |
| Outline | 3:2 | 216.864 x 144.720 um | run 003 |
| M6 / M7 strap share | at most 20% / 35% | 15.7% / 28.6% | `flow/4_pdn.tcl`, run 003 |
| SLVT share | at most 25% | 1.5% placed | run 007 |
| Shapes on M8, M9, V7, V8 | none | none in the derived platform's LEF | `checks/check_layers.py`; no GDS yet |
| Static IR drop | at most 3% per rail | not run | |
| Placed instances | about 48,000 | 53,520 standard cells at 16 contexts | `checks/check_cells.py`, run 005 |

The requirement plans about 48,000 instances. Even at the smallest accepted count of miss contexts (16) the placed design has 53,520 standard cells, so the specification corrects the planned size to about 56,000. The locked sign-off limit `cells = 96000` is twice the requirement's figure, which is recorded in `signoff/pending`.

## Using the repository

You need the tools installed on this machine: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform, and the `signoff` command, which is the project's sign-off tool. `rumur` (Debian package) is needed for `make model` only.

The test command is `make ci`. It runs the sign-off tool's lock, design, bench and mutant checks on the RTL, the four-state reset check, the flow through global placement and scan stitching, the sign-off tool's early check of the constraints on that database, and the floorplan check.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing |
| `make scan-sim DB=...`, `make check-cells DB=...` | scan shift simulation and cell targets on a flow database |
| `make cts`, `make global_route`, `make detail_route`, `make finish` | the back-end stages |
| `make bench` | the testbench runs on the RTL |
| `make place` | synthesis and the flow through placement |
| `make model` | the protocol models (outside CI) |
| `make signoff` | the whole sign-off run |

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
