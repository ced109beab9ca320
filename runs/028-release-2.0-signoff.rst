028 Release 2.0: closing the open items of run 023, and the clean single pass
==============================================================================

Run 023 left release 2.0 with two slack misses, a failing func-mode model check and no clean single pass (its record). Runs 024 to 027 found and mended the causes on development builds that start from run 023's placed database, whose stages up to ``5_place`` have the same inputs at every commit named here. Run 028 is the clean single pass: a clean clone of commit 7738eec into an empty build folder, one ``make signoff``, then ``signoff run signoff/iommu.toml --release`` on that build. Every OpenROAD stage ran with 8 threads on the 15-core machine of the earlier runs.

.. list-table:: Builds
   :header-rows: 1

   * - Run
     - Start
     - What it showed
   * - 024
     - run 023's build folder up to ``5_place``, commit 1b6f65e (clock multiplexers back at their ports, shift-mode hold margin 8 ps, setup rounds with buffering in the ECO stage), ``make signoff`` (5,815 s); then the closing stages of commit 60234a2 in the same folder, ``make signoff`` (3,490 s)
     - first pass: the model check passes in every mode and corner (widest 1.14 ps), setup +15.2 ps, hold met, but 17,482 V1 enclosure markers and 12 wires missing from the GDS, one port register 61.1 ps after its clock's port mean (limit 50 ps), 65,423 cells without spares (+10.9%, limit +10%), and ``make scan-sim`` counting the spare flip-flops as unchained. Second pass: routing, DRC, LVS and port skew clean; 65,266 cells (+10.6%)
   * - 025
     - run 023's build folder up to ``5_place``, commits 33d82e8 and f24a2d1 (HB delay cells in every hold repair, a port skew limit on the clock stage's late clocks)
     - the clock stage's setup repair ended at -50.4 ps with 1,770 failing endpoints (run 024: +1.7 ps); stopped at global route, and both changes left the clock stage
   * - 026
     - scratch sessions on run 024's databases
     - cells that the hold repairs add at each margin: shift-mode stage 454 / 677 / 973 delay cells at 6 / 7 / 8 ps; ECO stage 18 / 36 / 290 / 625 cells at 5 / 6 / 7 / 8 ps
   * - 027
     - run 024's build folder up to the shift-mode stage, ECO stage of commit 0460099 (hold margin 6 ps), ``make signoff`` (3,403 s)
     - every check passed but those that commit 7738eec then settled: the committed views were still run 023's (``rebuilt``) and ``signoff/pending`` still held run 023's rows; its views were committed as 7738eec
   * - 028
     - clean clone of 7738eec, empty build folder, 08:11:31, ``make signoff`` (7,681 s), then ``signoff run signoff/iommu.toml --release --out build/signoff/release`` on that build, started once the views were written
     - ``make signoff`` ended with exit 0: sign-off ``SIGNOFF PASS iommu: 30 passed``, and every project check passed. The release run ended ``SIGNOFF PASS iommu: 31 passed``. The final DEF and netlist are byte-equal to run 027's (SHA-256), as are ``5_place.odb`` to runs 023 and 024 and ``8_final.def`` to run 024, and every sign-off figure equals run 027's

What was wrong, and what changed
--------------------------------

Model check (func mode, 5.2 to 5.8 ps). The tree builder moved the ``core_clk`` multiplexer from its port on the north edge to the middle of its sinks, so the port net ran 71 um of M5 (12.3 fF). A chip's driver sees that net as one lumped capacitance on the model's pin, but through its resistance in the flat timing: the ``BUFx2`` of the SDC drove it in 45.1 ps flat and 39.4 ps lumped (early, slow corner), and every ``core_clk`` port moved with that difference. The clock stage now puts both multiplexers back where the placer left them, beside their ports, once the tree is built. Widest difference since: 1.14 ps (run 024), 2.02 ps (run 027).

Setup. The ECO stage's setup rounds may now buffer and size in their first two rounds, since run 023's worst path crossed a 40-load net that no flavour swap mends. In runs 024 and 027 the full reroute left +11 to +15 ps and no round was needed. With the multiplexer at the port, the clock stage ended at +1.7 ps against -7.6 ps in run 023, and the routed database at +10.2 ps against -1.4 ps.

Routing, DRC and LVS after the ECO stage (run 024). The setup rounds time the routed database on an extraction, which rewrites every wire in place without the router's patches. When no round followed, the stage saved that database: sign-off found 17,482 V1 enclosure markers, 22,570 M2 minimum-area markers and 12 wires missing from the GDS. The stage now routes in detail once more after the last extraction (0 markers since).

Port skew (run 024). The clock stage put ``u_cfg.u_core.acknowledge_toggle`` two late stages (about 36 ps) behind, and sign-off found it 61.1 ps after the mean of the ``core_clk`` port registers (limit 50 ps). A limit in the clock stage itself upset that stage's setup repair (run 025). The shift-mode stage now takes late stages off any port register more than 45 ps after the mean of the port registers below its multiplexer, before its hold repair, which then covers the scan path to the chain neighbour; the ECO stage repairs its func paths. In run 027 it took 22 stages off 14 registers; their data inputs had 40 to 100 ps of setup in run 024. Port skew at sign-off: 29.8 ps.

Size. With the multiplexer at the port, the clock stage clocked 1,941 registers late (1,837 in run 023) and placed 2,631 hold buffers (1,239), and the block came out 10.9% over its planned size. The hold repairs of the shift-mode and ECO stages now may use the kit's HB delay cells, and their margins are 6 ps, taken from the measurements of run 026 and from what the reroute took from the margin in run 024 (3.5 ps of 8). Result: 64,677 standard cells without spares (+9.6%).

Scan simulation. ``make scan-sim`` counted the 96 spare flip-flops as unchained, and with that ``make signoff`` of run 023 ended with a failed step that its record left out (now corrected there). It reads the spare list now (Project checks, Scan shift simulation).

Results
-------

The sign-off run of ``make signoff`` (run 028) ended:

.. code-block:: text

   SIGNOFF PASS iommu: 30 passed; not applicable: frozen, antenna, levels, record

and ``signoff run signoff/iommu.toml --release`` on the same build:

.. code-block:: text

   SIGNOFF PASS iommu: 31 passed; not applicable: frozen, antenna, levels

``signoff/pending`` is empty. ``make signoff`` then ran the model check (both modes, three corners, both cases, 54 s), the floorplan check (9 of 9), the cell check (3 of 3), the spare check (11 of 11) and the scan shift simulation (16 of 16 chains, 96 listed spare flip-flops skipped), and ended with exit 0 after 7,681 s. Stage times: clock 1,254 s, global route 328 s, detailed route 1,013 s, shift-mode hold 141 s, ECO 1,570 s.

.. list-table:: Release 2.0 against releases 1.1 and 1.2 (sign-off figures)
   :header-rows: 1

   * - Figure
     - 1.1 (run 018)
     - 1.2 (run 020)
     - 2.0 (run 028)
   * - Synthesized cells (sign-off ``size``)
     - 53,772
     - 54,653
     - 54,653
   * - Placed cells, all / without spares
     - 61,952
     - 61,988
     - 66,501 / 64,677
   * - Cell area, utilization of the core
     - 9,059 um2, 57.9%
     - 9,064 um2, 58.0%
     - 9,443 um2, 59.2%
   * - Setup slack func, slow / typical / fast
     - +16.2 / +151.3 / +218.1 ps
     - +14.8 / +151.1 / +219.3 ps
     - +11.6 / +171.5 / +244.1 ps
   * - Hold slack func, slow / typical / fast
     - +15.9 / +10.1 / +6.5 ps
     - +15.9 / +10.0 / +6.2 ps
     - +10.8 / +8.9 / +4.4 ps
   * - Setup slack shift, slow / typical / fast
     - +7,442 / +7,588 / +7,666 ps
     - +7,443 / +7,588 / +7,665 ps
     - +7,414 / +7,576 / +7,666 ps
   * - Hold slack shift, slow / typical / fast
     - +12.4 / +10.1 / +6.5 ps
     - +12.5 / +10.0 / +5.4 ps
     - +9.3 / +7.5 / +4.3 ps
   * - Clock skew, port skew
     - 93.8 ps, 37.3 ps
     - 93.6 ps, 37.5 ps
     - 98.5 ps, 31.1 ps
   * - Static IR drop, VDD / VSS
     - 2.38% (worst rail)
     - 2.38% (worst rail)
     - 2.90% / 2.47%
   * - Power, sign-off (macro estimate included)
     - 67.6 mW
     - 67.6 mW
     - 70.8 mW
   * - Wire length, vias
     - 525,985 um, 713,507
     - 526,868 um, 715,354
     - 510,558 um, 723,116
   * - Router markers, DRC deck
     - 0, 0
     - 0, 0
     - 0, 0

The worst clock-pin slew at the typical corner was 55.8 ps against the limit of 60 ps (50.4 ps in run 023). The cell check held 64,677 standard cells without spares to the planned size of release 2.0 (59,000, +9.6%, limit +10%) and the 1,824 spares to their list; SLVT was 11.6% of all cells and 12.0% without the spares. The spare check passed 11 of 11 after every stage from scan stitching (96 groups, 1,824 cells, 384 ties, 0 moved). The floorplan check passed 9 of 9 (51.56% starting utilization, M6 15.7% and M7 31.0% of their tracks in straps). ``make scan-sim`` passed 16 of 16 chains with 96 listed spare flip-flops skipped. ``make check-model`` passed in both modes and at every corner, in both cases, the widest difference 2.02 ps (input hold, func mode, slow corner).

``make power-split`` on the final database of run 027 (one OpenROAD session at the typical corner, activity from a SAIF of the workload run on the final netlist, every one of 237,416 pins annotated, 767 s):

.. code-block:: text

   power: total                                 46.19557 mW
   power: clock network                         12.82708 mW   27.77 %
   power: registers                              6.08832 mW   13.18 %
   power: combinational logic                    4.70991 mW   10.20 %
   power: macros                                22.57112 mW   48.86 %
   power: leakage, all groups                    1.26184 mW    2.73 %
   power: leakage of 1824 spare cells            0.00201 mW    0.16 % of leakage

The macro line holds only what the SRAM Liberty files give; sign-off adds the specification's estimate and reports 70.8 mW. The clock network takes 1.5 mW more than in run 023 (11.3 mW), with 1,941 registers clocked late against 1,837.

Open items
----------

- The incremental ECO (16 M2 markers against kept wires, run 014) and the serial late-clock step of the clock stage stay as before. The ECO stage still clears every signal wire and routes again.
- IR drop on VDD rose to 2.90% (limit 3%), from 2.86% in run 023 and 2.38% in release 1.1, with the added clock and hold cells.
- The hold slack at the fast corner is +4.3 ps in shift mode and +4.4 ps in func mode, on input port paths of the intake (``req_addr``), where release 1.1 had +6.5 ps.
- Mutant 9 still survives sign-off's mutants check, as before (Verification, mutants).
