023 Release 2.0: the folded RTL and spare cells, to sign-off
============================================================

Release 2.0 is the next base layout: the RTL and testbench of release 1.1 with the two release 1.2 patches applied, synthesized with the same script and settings, and 96 groups of spare cells in the base layers. Three builds made it, all with 8 threads for every OpenROAD stage on the 15-core machine of the earlier runs. None of them is a clean single pass of one commit from start to sign-off, and that is the one open item of the release (Open items).

.. list-table:: Builds
   :header-rows: 1

   * - Run
     - Start
     - What it showed
   * - 021
     - the working build folder, working tree of commit bb028b9, 23:43
     - the flow with spares runs to the GDS; the ECO stage's setup repair cloned one buffer whose new net it timed without parasitics, and the routed database missed setup by 33.5 ps
   * - 022
     - clean clone of bb028b9, empty build folder, 00:20
     - the same database as run 021 up to the ECO stage; checkout moved to f7a926b (no cloning or buffering in the ECO stage's setup repair) during the clock stage, ECO stage at -1.9 ps; checkout moved to 414c3ec and the ECO stage run again, views written and committed (99ddc61)
   * - 023
     - clean clone of f7a926b, empty build folder, 01:05:36
     - every stage to the routing equal to run 022 (checksums of ``5_place.odb``, ``spares_firm.txt``, ``9_eco.v``, ``9_eco.def`` and the SPEF body); its first sign-off run found 92 open nets (see below); commit d845f46 fixed the ECO stage, which ran again in the same folder (``make eco`` and ``make views``, 2,761 s), and ``make signoff`` of commit 4324fb8 then ran there (1,332 s)

Run 022 and the first pass of run 023 read the checkout of a later commit at the ECO stage than at the start. Every stage reruns only when the content of its inputs changes, so each stage of those builds ran once with the inputs of the commit checked out when it started, and the stages before the ECO stage have the same inputs at every commit named here.

What the builds found
---------------------

Synthesis of the folded RTL gave 54,661 cells against 53,780 for release 1.1, with the same script and settings, and placement started further from timing (5_place WNS -71.7 ps and TNS -76.6 ns, against -43.1 ps and -5.6 ns in run 018). The clock stage's late clocking took 1,837 of 2,074 failing registers (1,041 of 1,999 in run 018) and ended at -7.6 ps with hold met. Global route ended at -0.7 ps and hold -1.0 ps, the routed database at -1.4 ps and hold -15.3 ps, all within a few ps of run 018.

The ECO stage rebuilds every wire from the guides, and its repair sees the wires of the database before it. In run 021 its setup repair cloned a buffer, whose new net had no parasitics until the next extraction, and placed it 48 um from its driver: the repair saw +10.3 ps and the routed database -33.5 ps on the u_replace order registers behind the tag compare of way 0. Without cloning and buffering (run 022) the reroute left -1.9 ps on the same registers, and a repair to 20 ps left -8.4 ps on the pending entries' clock gates (run 023). A flavour swap on the routed database then reached +2.9 ps, but swapMaster reports each changed instance to the global router, which drops the wires of its nets, and the swap came after the fill: the first sign-off of run 023 found 92 open nets, 13 wires missing from the GDS, 17 spacing markers beside them, and a hold miss of 0.65 ps in shift mode on a clock net without its wire. Commit d845f46 swaps before the fill and routes the dropped nets again.

Results
-------

The sign-off run of that ``make signoff`` ended ``SIGNOFF FAIL iommu (not signed off): 28 passed; failed: faults; open: slack; not applicable: frozen, antenna, levels, record``. Both fault entries fail because ``make check-model`` fails on a clean copy (below). The project's checks on the final database: floorplan 9 of 9, cells 3 of 3, spares 11 of 11 (96 groups, 1,824 cells, 384 ties, 0 moved), scan shift 16 of 16 chains, and the model check failed in func mode. The scan simulation as a whole failed as well, which this record first left out: it counted the 96 spare flip-flops as ``96 of 10605 scan flops are on no chain``. Run 024 found it, and the simulation now reads the spare list (Project checks, Scan shift simulation).

.. list-table:: Release 2.0 against releases 1.1 and 1.2 (sign-off figures)
   :header-rows: 1

   * - Figure
     - 1.1 (run 018)
     - 1.2 (run 020)
     - 2.0 (run 023)
   * - Synthesized cells (sign-off ``size``)
     - 53,772
     - 54,653
     - 54,653
   * - Placed cells, all / without spares
     - 61,952
     - 61,988
     - 66,042 / 64,218
   * - Cell area, utilization of the core
     - 9,059 um2, 57.9%
     - 9,064 um2, 58.0%
     - 9,416 um2, 59.1%
   * - Setup slack func, slow / typical / fast
     - +16.2 / +151.3 / +218.1 ps
     - +14.8 / +151.1 / +219.3 ps
     - -2.3 / +160.5 / +234.5 ps
   * - Hold slack func, slow / typical / fast
     - +15.9 / +10.1 / +6.5 ps
     - +15.9 / +10.0 / +6.2 ps
     - +10.1 / +9.8 / +5.4 ps
   * - Setup slack shift, slow / typical / fast
     - +7,442 / +7,588 / +7,666 ps
     - +7,443 / +7,588 / +7,665 ps
     - +7,417 / +7,571 / +7,650 ps
   * - Hold slack shift, slow / typical / fast
     - +12.4 / +10.1 / +6.5 ps
     - +12.5 / +10.0 / +5.4 ps
     - +10.7 / +9.8 / -0.16 ps
   * - Clock skew, port skew
     - 93.8 ps, 37.3 ps
     - 93.6 ps, 37.5 ps
     - 106.0 ps, 61.5 ps
   * - Static IR drop, worst rail
     - 2.38%
     - 2.38%
     - 2.86%
   * - Power, sign-off (macro estimate included)
     - 67.6 mW
     - 67.6 mW
     - 69.5 mW
   * - Wire length, vias
     - 525,985 um, 713,507
     - 526,868 um, 715,354
     - 511,813 um, 721,438
   * - Router markers, DRC deck
     - 0, 0
     - 0, 0
     - 0, 0
   * - Build to the first final database
     - 6,404 s
     - 5,335 s (1.1 part)
     - 5,374 s, then 2,761 s for the second ECO stage and views

The cell check held 64,218 standard cells without spares to the planned size of release 2.0 (59,000, +8.8%, limit +10%), and the 1,824 spares to their list. SLVT was 10.7% of all cells and 11.0% without the spares.

``make power-split`` on the final database (one OpenROAD session at the typical corner, activity from a SAIF of the workload run on the final netlist, every one of 236,501 pins annotated, 718 s):

.. code-block:: text

   power: total                                 44.82382 mW
   power: clock network                         11.30650 mW   25.22 %
   power: registers                              6.08791 mW   13.58 %
   power: combinational logic                    4.85902 mW   10.84 %
   power: macros                                22.57112 mW   50.36 %
   power: leakage, all groups                    1.26458 mW    2.82 %
   power: leakage of 1824 spare cells            0.00201 mW    0.16 % of leakage

The macro line holds only what the SRAM Liberty files give; sign-off adds the specification's estimate and reports 69.5 mW. The clock network takes 2 mW more than in release 1.1, with 1,837 registers clocked late against 1,041.

The model check failed in func mode: at the slow corner every output's setup slack from the models is about 5.2 ps below the flat timing (widest -5.28 ps on ``m_axi_araddr[41]``), 266 comparisons beyond the 5 ps tolerance, and 1,123 and 855 at the typical and fast corners. Inputs stay within 4.6 ps and the shift mode within 0.4 ps. Run 018 had 3.59 ps at worst. The uniform offset on the outputs points at the clock reference of the output budgets rather than at one path; it was not traced in this session.

Open items
----------

- No clean single-pass ``make signoff`` of one commit: run 023's ECO stage ran a second time after commit d845f46, and its checkout moved from f7a926b to 414c3ec before its ECO stage and to 99ddc61 and 4324fb8 before its sign-off runs. ``signoff run --release`` was not run, since slack is open.
- Setup at the slow corner, -2.3 ps on five clock-gate enables of the pending entries, and shift-mode hold at the fast corner, -0.16 ps on ``s_axil_awvalid``: both in ``signoff/pending`` with the attempts made. The worst setup path has a 40-load buffer whose wire to one OR3 takes 109 ps, and an LVT ICGx4 that the clock stage's balancing chose.
- The func-mode model check (above), and with it sign-off's two fault entries, listed in ``signoff/pending``.
- The planned size was raised from 58,000 to 59,000 with the synthesized netlist; held to 58,000 the block would be 10.7% over.
- The ECO stage's full reroute moves setup by 12 to 28 ps from its repair's view, which is the real cause of the slack misses; a flavour swap on the routed database drops the swapped instances' wires through the global router's callback, so each swap round needs another detailed route.
- ``make power-split`` is not part of ``make signoff``; it ran separately on run 023's final database, and on run 022's (44.8 mW, before its last ECO stage).
