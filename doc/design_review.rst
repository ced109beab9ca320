Design review
=============

The plan was reviewed against the requirements before any design work, and again later from a second reading of the plan. Each finding below was worked through as a concrete failing case. The fix is part of the Autunite-IOMMU specification, and the last column names the testbench run, protocol model or flow run that covers it. The runs are listed in the Autunite-IOMMU verification plan.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two misses to one new page in consecutive cycles open two contexts, because the second request compares its page before the first one's context holds its key. Two ways then hold one tag.
     - serious
     - P0 also compares the page with the request in P1, and P1 the endpoint with the request in P2. A match takes the outcome of the request ahead.
     - bench run ``streams`` (one read per page and level), pipeline model
   * - R2
     - A hit was decided before the access-key check, so a key change turned a mapped page into an error with no context.
     - serious
     - The access key is a requester ID with a mask. It is a per-request check in P2 and never changes the hit, merge or allocate decision.
     - bench run ``keys``
   * - R3
     - A request that stalls in P1 with no free context or pending entry blocks the fill that would free one, and the macro outputs are lost.
     - serious
     - Nothing waits in P1. The request is cancelled with the one in P0, and both are issued again from the intake queue.
     - bench run ``overload``, pipeline model (deadlock)
   * - R4
     - A descriptor write in P0 and a lookup in P1 use the single-port descriptor macro in one cycle.
     - serious
     - Every access uses each macro in the stage where lookups use it. The walk cache belongs to the walk engine.
     - bench run ``tables``
   * - R5
     - Answers to waiting requests had no slot at the response port while hits arrive every cycle.
     - serious
     - Each answer takes its own P0 slot, and the arbitration lets no source starve.
     - bench run ``answers``
   * - R6
     - The invalidation was reported done while an old translation was still in the pipeline, or could still be filled from an old walk-cache entry.
     - serious
     - INV_BUSY stays set until the responses in flight have completed their handshake. Walks of the endpoint do not use the walk cache while it is set. A page invalidation marks the whole 2 MiB region stale.
     - bench run ``invalidate``, message model
   * - R7
     - A descriptor rewrite left open contexts and walk-cache entries that used the old TCE base.
     - serious
     - A descriptor write is an invalidation by endpoint of its own endpoint.
     - bench run ``tables``
   * - R8
     - A port accepted transfers after its reset was asserted, and a dropped configuration access was answered OKAY.
     - serious
     - Ready registers are cleared by the raw reset, the logic behind them one cycle later. The handshake registers are cleared by either reset. An access in flight when the core resets is answered SLVERR.
     - bench run ``resets``
   * - R9
     - The kit's SRAM models cannot clear a bit, and one macro has no model.
     - serious
     - The project has a plain-write model of each macro, which drives X on read data after a cycle without a read.
     - four-state check, bench runs ``invalidate`` and ``tables``
   * - R10
     - With one source point per bump, the static drop had almost no margin against 3%.
     - moderate
     - Every M7 strap under a 16 um pad is a source point, and the M7 strap pitch is aligned with the 50 um bump grid.
     - sign-off ir check, run 012: VDD 2.73%, VSS 3.58% at the walk cache, open
   * - R11
     - A single response register with a registered ready halves the response rate.
     - moderate
     - The output buffer has eight entries, reserved in P0.
     - bench runs ``workload`` (hits_per_kcycle) and ``backpressure``
   * - R12
     - The growth after synthesis was underestimated.
     - minor
     - About 19% growth is planned, and MISS_CONTEXTS is set from the first placed count.
     - first placement run in the runs table

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A bypass request and a translated request share ``addr[55:12]`` and so one lookup key, and one takes the other's result.
     - serious
     - Only a keyed request (valid routing, ``addr[63:56]`` zero) hits, merges, allocates or follows. Others are answered from P2 alone.
     - bench run ``faults``
   * - S2
     - INV_BUSY cleared while a stale context's answer was still waiting in the output buffer.
     - serious
     - After the last stale context is freed, INV_BUSY stays set until every response then in P1 to P4 or in the output buffer has completed its handshake.
     - bench run ``invalidate``
   * - S3
     - A lookup that read the old descriptor in the cycle of a descriptor write opens a context after the stale marking, and fills the cache from the old table after INV_BUSY clears.
     - serious
     - The descriptor is written first, and the contexts are marked stale two cycles later, after every lookup that read the old descriptor has passed P2.
     - bench run ``tables``
   * - S4
     - A request from an unrouted bus matches a request of a valid bus whose endpoint field is equal, and one takes the other's result.
     - serious
     - A request with an invalid routing entry is not keyed, and is answered UNROUTED from P2.
     - bench run ``faults``
   * - S5
     - A two-entry output buffer cannot hold the responses of a pipeline that cannot wait when ``rsp_ready`` falls.
     - serious
     - Eight output entries, reserved in P0 for each lookup and answer, and returned at the handshake or when a request parks in the pending buffer.
     - bench run ``backpressure``
   * - S6
     - A request that fails its access key and waits for a walk is answered with a translation, because the pending entry keeps no result of its checks.
     - serious
     - The pending entry keeps a fault code, written from the request's own P2 checks, and its single answer returns it.
     - bench run ``keys``

Release 1.2 review
------------------

The plan of the release 1.2 ECO (invalidate all on the routed database of release 1.1) was reviewed before the ECO was built. The fixes below belong to the ECO's scripts and its sign-off configuration rather than to the specification, and the last column names the check that covered each one in runs 019 and 020. The ECO is kept at commit e041ec2, from which release 1.2 can be built. Release 2.0 synthesizes invalidate all from the RTL, so R13 to R15 do not arise in its build, and the clock and scan checks of R16 are those of a metal-only fix with a spare flop (Autunite-IOMMU specification, Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - The ECO copies the fan-in cone of every changed register. The forced match makes the next state of every valid bit depend on ``match_all``, so all 1,024 valid bits are changed registers. Their cones (set index, valid read multiplexers, way and routing comparators) are placed again as new logic without repair, beside the old copy that merge-or-allocate still reads. The start cells are locked and the clock tree is frozen, so the late clocking that closed the decision at +16.2 ps cannot be used, and setup fails at the slow corner. The walk-cache write enables are macro inputs, not registers, so a copy by register leaves them out, and a stale context can still write an old leaf table after the clear.
     - serious
     - The routed netlist is patched by hand: one OR gate after each endpoint comparison of the sequence, the ``match_all`` register, and the ``INV_CMD`` check and the ``CONFIG`` bit in the port. Equivalence is proved against the synthesized patched RTL, macro inputs included.
     - sign-off's equiv and slack checks in the release 1.2 configuration, and the count of added cells in run 019
   * - R14
     - No tried method held every other wire of this database in place. Routing only the changed nets against the kept wires, without guides, left 16 M2 markers. With guides, the router moved neighbouring wires to other tracks, and a repair session with extraction rewrote held wires.
     - serious
     - The held nets that block a pin of a new cell are cleared and routed again with guides, and they are counted in ``nets_rerouted``. The parasitics come from a SPEF written in a separate session. Only the layers that a trial route leaves untouched are frozen.
     - sign-off's routing and frozen checks in the release 1.2 configuration, with ``nets_rerouted`` against its goal (runs 019 and 020)
   * - R15
     - A frozen table that forbids every change contradicts the ECO's own edits. Gates swept from the netlist count as removed start cells, and a start cell resized to a cell of another footprint is legalized to another site.
     - moderate
     - The except list is generated from the patch (added sinks, swept and swapped cells), with a reason for each entry. A start cell is changed only to a cell of the same footprint.
     - sign-off's frozen check in the release 1.2 configuration, and the except list generated beside the patch at commit e041ec2
   * - R16
     - The invalidation control has no clock gate. A ``match_all`` register hung on the nearest gate (the ``INV_PAGE_LO`` write gate or a context's key gate) is not clocked in the command's accept cycle, and the command then runs as an invalidation by endpoint of ``INV_ENDPOINT``.
     - moderate
     - The register is clocked from the ungated ``core_clk`` leaf net of the invalidation control's state registers, and its clock-pin slew is checked. It is stitched beside those registers in their scan chain, and hold in shift mode is repaired.
     - the invalidate-all testbench cases on the ECO netlist through sign-off's gatesim, the scan shift simulation of the changed chain, and sign-off's clock and slack checks (runs 019 and 020)

Release 2.0 review
------------------

The plan of release 2.0 (invalidate all folded into the RTL, and spare cells in the base layers) was reviewed before the spare cells were built. The fixes belong to the flow and the project's checks, and are described in the Autunite-IOMMU specification and the Autunite-IOMMU physical design flow, both under Spare cells.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - The spare flop and the spare clock gate have their clock pins tied low and every other input tied. ``check_setup`` lists their pins as unclocked and unconstrained, and every stage from the scan stage on stops on its constraint check.
     - serious
     - The constraint check of each stage skips exactly the pins of the spares listed in ``spares.txt``, reports how many it skipped and still fails on any other pin. A database that holds a spare cell without its list stops the stage.
     - the constraint check run on a database with one unlisted tied flop (must fail) and on the spare database (passes), and CI's flow to global placement
   * - R18
     - Flow loops and project checks that pick cells by master take the spares for working cells. The clock stage swaps the flavour of every clock gate, the dont_touch spare gate included, and its clock-root trace finds a tie cell at the spare gate's clock pin. The scan stage counts the spare flop as a scan flop behind neither clock, and the cell and floorplan checks find it on no scan chain.
     - serious
     - Every such loop and check skips exactly the listed spares, prints how many it skipped and still fails on any other cell. A spare check (``checks/check_spares.py``) holds every database from the scan stage on to the spare lists.
     - the clock stage and the project checks in the builds of release 2.0 (runs 023 and 028; the scan simulation skips the spare flops since run 024, where it had counted them), and the spare check seen failing on a database with a spare moved and a spare input rewired
   * - R19
     - The closure stage gives every tie load a tie cell of its own, which was added for a TIELO with 198 loads (run 016). On the spare tie nets it disconnects the inputs of dont_touch spares from their own tie cells.
     - serious
     - Spare tie cells are dont_touch from creation, so the closure stage's tie split leaves them and their nets as they are. A spare tie cell drives at most 10 inputs of its own group, two short of the spare check's limit of 12.
     - the closure stage (``flow/9_eco.tcl``) in the builds of release 2.0 (runs 023 and 028), sign-off's slew and fanout checks, and the spare check's tie-net test, which counts the loads of each tie cell in its group
   * - R20
     - dont_touch keeps a spare from being resized or removed but not from being moved. Legalization in the clock, routing and closure stages shifts spares aside for new buffers, so the spare lists no longer give their places.
     - serious
     - Every spare is set FIRM right after legalization in the detailed placement stage, which writes its place to ``spares_firm.txt``, the reference place for every later stage.
     - the spare check after every later stage, with the count of moved spares in the run record
   * - R21
     - The spares use up the cell check's margin. The 61,952 standard cells of run 016 and 1,824 spares make 63,776 against the limit of 63,800 (58,000 planned and 10%), so a few more closure buffers fail the check.
     - serious
     - The cell check counts the block without spares against the planned cells of the limits (48,000, with 10%) and the spares against their list, and reports both. The spares count in the SLVT share, which is also reported without them. The block misses the size target with and without the spares (Autunite-IOMMU specification, Size).
     - the cell check in the build of run 029, with both counts in the run record and the README
