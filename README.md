# Autunite-IOMMU

Autunite-IOMMU is the I/O address translation unit of one PCIe Gen5 x16 stack of a server processor's host bridge. It translates 64-bit DMA addresses into 52-bit real addresses at one translation per cycle, with a 1.0 GHz core clock, on ASAP7 with the reduced M1 to M7 stack. A translation cache of four 256x128 ways, a routing table, a descriptor table and a two-way walk cache are SRAM macros. Misses are resolved by a walk engine that reads TCEs over an AXI4 read manager port, and the block is set up over an AXI4-Lite port.

![Placed layout](runs/layout_placed.png)

**Status: not signed off.** The block has been taken through placement. Clock tree, routing, GDS and the whole sign-off run are not done yet. The table below gives each target with the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit throughput | 1000 per 1000 cycles | 1000 | bench run `workload` (sign-off `bench`) |
| Hit latency | at most 6 cycles | 5 | bench run `workload` |
| Setup slack, slow corner, placed | 0 ps at sign-off | see runs table | runs/runs.csv |
| Starting utilization | 52% | see runs table | `checks/check_floorplan.py` |
| M6 / M7 strap share | at most 20% / 35% | see runs table | `checks/check_floorplan.py` |
| Shapes above M7 | none | platform LEF only | `checks/check_layers.py` |
| SLVT share | at most 25% | not measured yet | |
| Static IR drop | at most 3% | not run | |
| Instances | about 48,000 | see runs table | |

## Using the repository

You need the tools installed on this machine: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform, and the `signoff` command, which is the project's sign-off tool. `rumur` (Debian package) is needed for `make model` only.

The test command is `make ci`. It runs the sign-off tool's lock, design, bench and mutant checks on the RTL, the four-state reset check, the flow through global placement and scan stitching, the sign-off tool's early check of the constraints on that database, and the floorplan check.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing |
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
- `runs/`: the runs table and a record of each run that decided something
