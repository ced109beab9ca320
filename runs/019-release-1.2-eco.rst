019 Release 1.2: the invalidate-all ECO on the release 1.1 database
=====================================================================

Release 1.2 adds invalidate all (``INV_CMD`` bit 2, ``CONFIG[20]``) to the routed database of release 1.1 as a functional ECO. This record covers how the ECO was built in the working build folder, the attempts that the held wires took, and the sign-off run of ``signoff/iommu_inv_all.toml`` on that build (commit 01cef75). The start database is ``build/flow/9_eco.odb`` of run 018, copied unchanged; the single-pass build of both releases from a clean checkout is run 020.

.. image:: 019-eco.png

The picture shows the whole layout and, on the right, the box around the new cells (x 92 to 114 um, y 42 to 111 um) with the new cells and the routed nets highlighted. It is ``make eco-image`` of the working build.

The patch
---------

The points were found by tracing the cones of the endpoint comparisons in the routed netlist: the eight XOR gates of each comparison with ``u_inval.block_endpoint``, and the first gate whose fan-in holds all eight. Each such gate was then simulated over its inputs to see whether it computes ``equal and X`` or ``not equal or X``, and the OR of ``match_all`` went after it in the form that the gate needs. Three of the sixteen context marks end in a NOR2 whose ``not equal`` term is split across its two inputs, and those take a NOR3 and an OR2. The ``INV_CMD`` check reuses the zero tests of bits 3 to 31 that the old check already had. ``netlist.txt`` lists every cell with its pins.

.. list-table:: Cells of the patch (``eco/inv_all/netlist.txt``)
   :header-rows: 1

   * - Group
     - Cells
     - Count
   * - ``match_all``, its load gate and its inverter
     - SDFHx1, OAI22x1, INVx1
     - 3
   * - Sweep way clears
     - AO21x1 (ways 0 to 2), OA21x2 (way 3)
     - 4
   * - Context marks
     - OA31x2 (13 contexts), NOR3xp33 and OR2x2 (contexts 6, 12, 15)
     - 19
   * - Walk-cache read and fill blocks
     - OA21x2, AO21x1
     - 2
   * - ``INV_CMD`` accepts 4
     - INVx1, AND5x1, two AND4x1, OR2x2
     - 5
   * - ``CONFIG[20]``
     - AO31x2
     - 1
   * - Buffers that repair added on ``eco_match_all_n``
     - BUFx4f, BUFx3
     - 2

No start cell was removed, moved or resized, and ``swaps.txt`` is empty, because every path through the patch met timing: the worst setup slack through a new cell was +57.0 ps at the slow corner and the worst hold slack +33.2 ps at the fast corner (``finish.tcl`` on the separate extraction). The flop sits on ``clknet_leaf_388_core_clock_regs``, the ungated leaf of ``u_inval.by_page``, with a clock-pin slew of 22.6 ps (worst of slow and fast) and at most the block's 41.2 ps at the typical corner. It is stitched into chain 6 between ``u_inval.by_page`` and ``u_lookup.p2_addr[50]``, on the same leaf and scan-enable net, and chain 6 grows from 693 to 694 flops (traced by ``checks/check_floorplan.py`` on both databases). In shift mode the two new connections hold by +22.1 ps and +49.6 ps at the fast corner, over the 8 ps margin of release 1.1, so no hold buffer was needed. 199 filler cells under the new cells were taken out, and 29 filler cells fill the sites that the new cells left free; sign-off does not count filler as cells.

Held wires
----------

Four methods were tried. The first three each left faults that the fourth mends.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Method
     - Result
   * - 1
     - Clear the changed nets, incremental global route, detailed route with every other wire as it stands (on an earlier build of the start database)
     - 1 router marker, and 121 nets changed against about 115 that had to: the router re-tracked neighbours of the patch and nets beside the walk-cache macros, where it finds a marker that sign-off does not
   * - 2
     - Hold every other wire as special wiring (``dbSWire``) and route the changed nets
     - 0 router markers, but the router ignores a special signal net: sign-off found 22 shorts (``lvs``), 18 of 23 routing items failed (45 corner-spacing markers on M2 and 21 on M3 among them) and 14 DRC markers in the patch area
   * - 3
     - Hold every other wire as routing blockages near the freed nets, with the net itself made special so the router leaves it alone
     - 0 router markers, 16 routing violations and 2 DRC markers (M4.S.2 at 101.16, 47.20 um): the blockages held the wire segments and vias but not the router's patches (``RECT``), which the wire iterator does not return
   * - 4
     - As 3, with the patches read from a DEF of the database, and the held nets beside any router marker freed for another round
     - Round 1: 3 markers, 19 held nets freed. Round 2: 0 markers. Sign-off: routing, DRC, LVS and frozen pass

Attempts 2 and 3 first ran with a fault of their own: the wire iterator hands back one shape object that it reuses, so a list of its shapes held the last shape many times. With that fixed, 84 held nets were found to cross a new cell on M1, V1 or M2 (3 before the fix), and these are freed and routed with the changed nets. The router also keeps the pin access of the first routing, which names access points that the held nets no longer reach (DRT-0300), so ``route.tcl`` clears it. Last, the new nets were first named like the new cells, and the SPEF reader then took a node of net ``eco_context4_mark`` for a pin of the cell of that name. They are now named ``eco_net_*``.

218 nets were routed again: 115 whose pins changed, 84 held nets that crossed a new cell and 19 beside a round-1 marker. Sign-off counts 215 nets as rerouted (three came out as they were). Their list, with the reason and the layers of their old and new wires, is ``build/eco/inv_all/eco_routed_nets.txt``, committed from run 020 as ``runs/020-routed-nets.txt``. M7 and V6 are frozen. Three of the routed nets had or have a segment there (``_08466_``, ``_15076_``, ``net6549``) and are listed under the frozen table's exceptions. An earlier version of this record named ``_06483_`` here in error, and that net has no wire on M7 or V6.

Timing before and after
-----------------------

.. list-table:: Sign-off slack in ps, release 1.1 (run 018) and release 1.2 (run 019)
   :header-rows: 1

   * - Mode, corner
     - Setup 1.1
     - Setup 1.2
     - Hold 1.1
     - Hold 1.2
   * - func, slow
     - +16.2
     - +14.8
     - +15.9
     - +15.9
   * - func, typical
     - +151.3
     - +151.1
     - +10.1
     - +10.0
   * - func, fast
     - +218.1
     - +219.3
     - +6.5
     - +6.2
   * - shift, slow
     - +7,442
     - +7,443
     - +12.4
     - +12.5
   * - shift, typical
     - +7,588
     - +7,588
     - +10.1
     - +10.0
   * - shift, fast
     - +7,666
     - +7,665
     - +6.5
     - +5.4

In the flow's own reports (``9_eco_setup.rpt`` and ``10_eco_setup.rpt``) the worst setup path is the same in both releases, from a way macro to a pending entry's gate enable, and none of its cells is a new one. Its 1.4 ps most likely come from the extraction of its neighbourhood, where nets were routed again; this was not traced further.

Sign-off
--------

``signoff run signoff/iommu_inv_all.toml --record`` on the working build ended ``SIGNOFF PASS iommu_inv_all: 30 passed; not applicable: antenna, levels, faults, record`` in 900 s. Lines from the report:

::

    PASS  equiv        6 of 6 items passed, 134 s
    PASS  frozen       9 of 9 items passed, 192 s
    PASS  lvs          7 of 7 items passed, 297 s
    PASS  gatesim      24 of 24 items passed, 481 s
    PASS  drc          3 of 3 items passed, 502 s
    PASS  routing      7 of 7 items passed, 900 s
    PASS  goals        7 of 7 items passed, 0 s
    cells_added=36 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=215

The ECO steps took 114 s to place, two routing rounds of which the second took 213 s, 33 s for each extraction and 70 s to time and write the database; the views' six mode and corner sessions took 485 s, with other runs on the machine. Run 020 gives the times of a single pass.

Not done in this run: the project's own checks on the ECO database (model check, floorplan, cells, scan shift simulation) and the single pass from a clean checkout, which are run 020. DRC is judged by sign-off on 66 of the die's 330 windows, drawn by its seed, and a window holds the patch area in this run, as the M4.S.2 markers of attempt 3 showed.

Run 020 rebuilt both releases in one pass of ``make signoff`` from a clean clone of commit 01cef75 and wrote the same ECO database, byte for byte, with every project check passing on it.
