Autunite-IOMMU specification
============================

Autunite-IOMMU is the I/O address translation unit of one PCIe Gen5 x16 stack of a server processor's host bridge. It turns 64-bit DMA addresses into 52-bit real addresses at one translation per cycle, at a 1.0 GHz core clock, on ASAP7 with the M1 to M7 stack. The processor carries eight copies. The ports and registers are in the Autunite-IOMMU interface. This page describes how the block works inside, how it is clocked and reset, and how it is laid out.

The block is one flat level, ``iommu``. Its size parameter is ``MISS_CONTEXTS``, the number of miss contexts, which may be set from 16 to 32.

Data flow
---------

A request enters the intake queue and is issued into the lookup pipeline. The bus number of the requester ID reads the routing table, which gives the endpoint, and the endpoint reads the descriptor table one cycle later. The set index ``page[7:0]`` reads the four ways of the translation cache at the same time as the routing table. A hit is checked and leaves through the output buffer. A miss joins an open miss context for the same endpoint and page, or opens a new one, and the request waits in the pending buffer. The walk engine serves the open contexts. It looks up the walk cache for the leaf table of the page's 2 MiB region, reads the TCEs over the AXI4 read manager port, and returns the leaf TCE. The context then fills the translation cache and answers each waiting request.

The lookup key is the endpoint (8 bits) and the page ``addr[55:12]`` (44 bits). Only a keyed request uses the key: one whose routing entry is valid and whose ``addr[63:56]`` is zero. A request that is not keyed never hits, merges, allocates or follows another request. The check stage alone answers it, from the bypass window or with a fault.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Intake
     - Eight-entry queue, written on the request handshake. An entry is kept until P1 accepts its request, so a cancelled request can be issued again.
   * - P0 issue
     - One slot per cycle, granted to a lookup, a cache fill, an answer, a table access or an invalidation step. The routing table and the four ways are addressed. The page is compared against every miss context and against the request in P1. An output buffer entry is reserved for a lookup or an answer.
   * - P1 lookup
     - The routing entry and the four ways arrive. The endpoint addresses the descriptor table. Tags are compared. The endpoint is compared against every miss context and against the request in P2, and combined with the page results. Hit, merge or allocate is decided and takes effect at the end of P1.
   * - P2 check
     - The descriptor arrives. The access key, length, bypass and range rules are evaluated. A new context receives its walk fields, or is released when a rule that its key shares applies.
   * - P3 translate
     - The real address and status are formed, for a hit, a released request or an answer.
   * - P4 respond
     - Output buffer of eight entries, whose head drives the response port.

A hit transferred at the request port on cycle 0 is issued on cycle 1, looked up on cycle 2, checked on cycle 3 and translated on cycle 4. It enters the output buffer at the end of cycle 4, and its response handshake can complete on cycle 5.

Slot arbitration
   The post-reset sweep owns every slot until it ends. After that, a lookup and the other sources alternate whenever both are waiting: a lookup that was refused a slot in one cycle wins the next. Among the other sources (fill, answer, table access, invalidation step) the grant rotates, so none starves. The marking slot of an invalidation by page goes ahead of a waiting lookup, even one that was refused a slot in the cycle before. With no other source waiting, a lookup is issued every cycle. A lookup or an answer is issued only when an output buffer entry is free. Entries are counted from the reservation in P0 until the response handshake, or until the end of P2 for a request that waits for a walk, so eight entries cover the loop and hits run at full rate.

Cancel and replay
   Nothing waits in P1, because the macro outputs are valid only in the cycle after the read. A lookup in P1 that must merge or allocate, and finds no free context (to allocate) or no free pending entry, is cancelled together with the lookup in P0. Both are issued again from the intake queue, in their original order. Fills, answers, table accesses and invalidation steps are never cancelled, and the alternation above lets them retire contexts while lookups replay.

Forward compare
   A lookup in P0 is compared against the contexts' keys as they stand in that cycle, so it cannot see the context that the request in P1 opens at the end of the cycle. It therefore also compares its page with the request in P1, and in P1 its endpoint with the request in P2. A keyed request that matches the keyed request one stage ahead, and does not hit, takes that request's context: it merges into the context that the request ahead opened or joined. The page-match results registered in P0 are cleared for a context that is opened or released at the end of the same cycle, so a reused context never matches on its old key.

Release in P2
   Rules 2 and 5 to 7 of the outcome list (invalid descriptor, bypass window, out-of-range page) depend only on the key. A request that finds one of them in P2 leaves from P2 with that result, whatever it decided in P1. If it opened a context, the context is freed. If it joined one, its pending entry is removed. A request that follows the request ahead in consecutive cycles read the same descriptor, so both leave in this way. Rule 1 (invalid routing) never reaches P2 as a keyed request.

Per-request faults
   Rules 3 and 4 (access key, length) are evaluated in P2 for every request and never change the P1 decision. A hit that fails one leaves with its fault. A request that waits for a walk has the fault written into its pending entry at the end of P2, and its single answer carries the fault in place of the translation.

Answers
   When a walk ends, its result is held in the context. A stale context fills nothing. A context that is not stale fills the translation cache in one P0 slot, in the way chosen at that time. A walk that ends with TRANSLATION_FAULT or BUS_ERROR fills nothing, so the next request to the page walks again once its context has closed. Each pending entry of the context is answered in a P0 slot of its own, which frees the entry. Waiting entries are answered in turn: the entry chosen for the next answer slot is held until that slot is granted, and the next choice is the first ready entry above it, else the lowest, so a ready entry waits for at most 63 other answers. Done contexts stage their fills in turn in the same way. The answer passes P1 to P3 without using a macro, and P3 forms the address from the context's result and the entry's offset, with the entry's fault, the walk's status or the permission check.

Miss contexts
-------------

There are ``MISS_CONTEXTS`` contexts (16 by default). A context holds its key (endpoint and page), the walk fields from the descriptor (``TCE_BASE``, depth), its state, a stale mark and the walk's result (real page number, read and write permission, status).

.. list-table:: Context states
   :header-rows: 1

   * - State
     - Meaning
   * - Free
     - Can be opened by a lookup in P1.
   * - Open
     - Opened at the end of P1. Takes merges. Receives its walk fields at the end of P2, or is freed there.
   * - Walking
     - Its walk is in the walk engine. Takes merges unless stale.
   * - Done
     - The result is held. Takes merges unless stale. Fill (unless stale) and answers are issued.
   * - Closing
     - Fill written and every pending entry answered. Stays two more cycles, taking merges, so that the last answer, which reads the context's result in P3, has passed P3 before the context can be opened again. A merge in this state sends the context back to Done. A freed context keeps its result registers until it is opened again.

The contexts are clock gated: each context's registers load only through its own gate, whose enable is the P1 allocation or a state change of that context.

Pending buffer
--------------

The pending buffer has 64 entries. An entry holds the tag, the page offset ``addr[11:0]``, the length, the direction, the context number and a fault code. It is written at the end of P1 by a merge or allocation, its fault code at the end of P2, and it is freed by its answer slot or by a release in P2. An entry can be answered only from the cycle after its request has left P2, so its answer always carries the fault code and never races a release. The protocol model found this rule missing from the first version of this page. The entry's registers are clock gated like the contexts'.

Translation cache and replacement
---------------------------------

Each of the four ways is a 256x128 macro indexed by ``page[7:0]``. A way's word holds the endpoint, ``page[43:8]``, the real page number (40 bits) and the read and write permissions. The valid bits (4 x 256) and the tree pseudo-LRU state (3 bits per set) are flip-flops in ``iommu_replace``. The valid bits are the only record of validity: a hit needs the valid bit, read in P1 with the set index of P0, and a matching word. An invalidation step clears valid bits at the end of P1 and a fill sets one at the end of its P0 slot, so a lookup that follows either in the next slot sees it. A fill chooses the lowest invalid way of the set, or else the pseudo-LRU victim. Hits and fills update the pseudo-LRU state. The macro words are cleared after reset as well, so that no unknown read data reaches the comparators.

Walk engine
-----------

The walk engine takes each context's walk at the end of P2 and returns its result one context at a time. It serves the contexts in turn: each of its three arbiters (walk-cache access, read issue and result return) grants the first requesting context above the one it granted last, else the lowest requesting context, and after reset it starts from the lowest. For a depth of 2 or more, it first looks up the walk cache, two ways of 128 sets indexed by ``page[15:9]``. An entry holds valid, the endpoint, ``page[43:16]`` and the leaf table as a 27-bit offset in 4 KiB units from ``TCE_BASE``. A walk-cache hit leaves one read, of the leaf TCE. The read-issue arbiter grants when a read enters the two-entry queue ahead of the AR register, so up to three reads are chosen before ``arready``. A miss reads the levels from the root, and the leaf table's offset is then written to the walk cache, if it fits in 27 bits and no invalidation blocks the endpoint. A depth of 1 reads the leaf at once. Each read carries the context number as ``ARID``, so every context can have one read outstanding.

Invalidation
------------

An invalidation by endpoint first marks every context of the endpoint stale. It then takes 256 P0 slots, one per set, each of which reads the four ways and clears, at the end of P1, the valid bits of the ways that hold the endpoint, and it clears the walk cache. An invalidation by page marks every context of the page's 2 MiB region stale, takes two P0 slots, one that marks the region's contexts and one that clears the page's way, and clears the walk-cache set of the region. The walk cache is cleared a whole set at a time (both ways), which is more than needed but correct.

From the marking until the invalidation ends, walks of the endpoint neither read nor fill the walk cache. A stale context accepts no merge and fills nothing, but it still answers the requests it holds.

``STATUS.INV_BUSY`` stays 1 until all of these hold, and then for as long as it takes the last of them to drain: the sweep and the walk-cache clear have ended, every context that was stale has been freed, and every response that was in P1 to P4 or in the output buffer at that moment has completed its handshake. This covers an answer of a stale context that is still waiting in the output buffer when the context is freed.

A descriptor write is an invalidation by endpoint of its endpoint. The write is done first, in its own P0 slot. The contexts are marked stale only after every lookup that read the old descriptor has passed P2, that is two cycles after the write's slot, and the sweep follows. A context opened from the old descriptor is then marked and fills nothing.

Invalidate all (added in release 1.2)
   Invalidate all runs the sequence of an invalidation by endpoint with every endpoint comparison of the sequence forced to match. The invalidation control holds one more state bit for it, ``match_all``, which is loaded at the command's accept from bit 2 of the command word and cleared by a descriptor write. An OR gate follows each endpoint comparison that the sequence uses: the four way clears of the sweep, the context marks (sixteen at the built size) and the two walk-cache blocks, one for the lookup at the start of a walk and one for the write at its end. Every open context is therefore marked stale, each of the 256 sweep steps clears every valid way of its set, the whole walk cache is cleared as for an invalidation by endpoint, and from the marking until INV_BUSY clears no walk reads or fills the walk cache. The valid bits, the lookup and the merge-or-allocate logic are those of release 1.1.

   A context opened at the marking edge is not marked. Its walk starts after that edge with the walk cache already blocked, so it reads every level from memory. A fill of a context that is not stale can land in a set before the sweep reaches it, and the sweep then clears it, which is more than needed but correct. A fill and a sweep clear of the same way at one edge leave the fill valid.

   The core domain keeps no copy of bit 2 of the command word. The AXI4-Lite side holds the word until the acknowledge, and the invalidation control accepts every command in the cycle after it starts, which is the cycle of the acknowledge, so bit 2 is read while it is still held. An RTL assertion checks that the accept comes in that cycle. ``match_all`` has no reset, because every accept and every descriptor write loads it before the marking that first reads it.

Post-reset sweep
   After ``core_rst_n`` rises, the block writes zeros to all 256 entries of the routing table, the descriptor table and the four ways, one entry of each per cycle, and the walk engine clears its 128 sets. ``req_ready`` rises and ``STATUS.READY`` is set when both have ended.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 1.0 ns
     - Request and response ports, lookup pipeline, contexts, pending buffer, walk engine, AXI4 read manager, core-domain registers and the core half of the configuration handshake
   * - ``cfg_clk``
     - 2.0 ns
     - AXI4-Lite port, identification registers and the cfg half of the configuration handshake
   * - ``scan_clk``
     - 10.0 ns
     - Both domains in scan shift

``cfg_clk`` is ``core_clk`` divided by two outside the block, with rising edges aligned, so the two are one synchronous clock system. Every path between them is timed as an ordinary path: a launch on ``cfg_clk`` is captured at the next ``core_clk`` edge, 1.0 ns later, and a launch on ``core_clk`` at the next ``cfg_clk`` edge, 1.0 or 2.0 ns later. There are no synchronizers and no multicycle paths between the domains. A transfer between them is a toggle handshake whose request, acknowledge and data registers are all timed.

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0 and each domain runs on its own clock. In ``shift``, both are 1, and two clock multiplexers (``iommu_clock_mux``) drive both domains from ``scan_clk``. Each domain has its own scan chains, so no chain crosses from one domain's clock tree to the other's. Clock gates are ICG cells behind ``iommu_clock_gate``, whose test enable is ``scan_en``.

The clock trees are built to one mean arrival per clock, with three planned offsets. The SRAM clocks arrive 30 ps early, which their read paths need. A register that launches many failing paths may be clocked up to 60 ps early, as far as its own input slack allows. A register or clock gate that still captures a path under 20 ps of slack after the clock stage's setup repair is clocked late by a short chain of SLVT buffers ahead of its clock pin, up to 60 ps and only as far as the paths that it launches keep 20 ps. This applies to the merge-or-allocate decision, whose path runs from the cache ways' read data through the tag compare and the hit logic to the miss contexts' count and state registers and to the clock gate enables of the contexts and the pending entries. It must complete in the cycle of the lookup, so it cannot be pipelined, and the registers that it writes launch paths with 40 ps to 600 ps to spare. Hold on the delayed clock pins is repaired with the rest of the design. The delays are ordinary clock skew, timed by sign-off like any other, and no timing exception is involved.

Resets
------

Both resets are synchronous and active low. Each domain registers its own reset once: the raw input clears the ready and valid registers of the domain's ports at the first edge where it is low, and the registered copy clears the logic behind them one edge later. A port therefore never completes a handshake at an edge where its logic is held in reset. The registers of the configuration handshake are cleared on both sides by either reset. The cfg side samples both raw resets directly as timed synchronous inputs. The core side takes ``core_rst_n`` and the registered copy of ``cfg_rst_n``, never the raw ``cfg_rst_n``.

.. list-table:: Resets acting alone
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - The request, response and AXI4 read ports drop their ready and valid outputs at the first edge. Every queued request, open context, pending entry and outstanding read is dropped, and the post-reset sweep clears the tables after the reset. The cfg half of the handshake answers an access in flight with SLVERR.
   * - ``cfg_rst_n``
     - 2 ``cfg_clk`` cycles
     - The AXI4-Lite port drops its ready and valid outputs at the first edge, and an access in progress is dropped. The core domain finishes a command that it had started and loses its answer. Translation and the core-domain registers are not changed.

The lengths follow from the handshake. The cfg domain samples ``core_rst_n`` only at its own edges, every second core edge, so a core reset must span at least one cfg edge to clear both toggles of the handshake together: 2 core cycles is the least that works, and 4 leaves one more cfg edge of margin. The core domain samples the cfg reset through its registered copy, which stays low for one full cfg cycle, or two core edges, after one cfg cycle of reset: 1 cfg cycle is the least that works, and 2 leaves one cycle of margin. The testbench applies both resets at these minimum lengths, alone and together, from a random state and in every cycle of a transfer between the domains.

Size
----

The block is planned at about 48,000 instances plus the eight SRAM macros, with ``MISS_CONTEXTS`` accepted from 16 to 32. The limits give the planned cells as 48,000, and the cell check holds the placed standard cells without the spares to that figure with 10% for "about", which is 52,800 (checks documentation, Cell check). The spares are counted apart, against their list (Spare cells).

The block misses this target. ``MISS_CONTEXTS`` is 16, the smallest accepted count, and the first synthesis at 24 contexts gave 62,391 cells (run 002 in the runs table). The largest units are the miss contexts with their comparators, the replacement state (1,024 valid bits and 768 pseudo-LRU bits with their per-set update logic), the pending buffer and the walk engine's per-context slots. The layout then adds scan, the port buffers, the clock trees, the late clock buffers of the merge-or-allocate decision (Clocks and modes), the hold buffers and the spares.

.. list-table:: Measured sizes, run 029
   :header-rows: 1

   * - Netlist
     - Instances
     - Against 48,000
   * - Synthesized
     - 54,191
     - +12.9%
   * - Routed, standard cells without the spares
     - 58,879
     - +22.7%
   * - Routed, standard cells with the 1,824 spares
     - 60,703
     - +26.5%

Floorplan
---------

The outline is a 3:2 rectangle with its long edges north and south, fixed at RTL freeze as a die of 216.864 x 144.720 um (31,385 um2) and a core of 212.544 x 140.400 um. It was derived from the synthesized cell and macro area A at 52% utilization. With the core 2.16 um (m) inside the die on every side, so that rows, M2 tracks and the macros' M4 pins stay on their grids, a die of height h and width 1.5 h has a core area of (1.5 h - 2m)(h - 2m), which is set equal to A / 0.52 and solved for h. The height is then rounded to 2.16 um (8 rows) and the width to 0.432 um. The floorplan stage takes the outline as fixed figures, so that a later netlist change does not move the die, and it reports the utilization that the netlist gives in that core. The floorplan check holds that utilization to 52% within its tolerance.

All eight macros stand in one row along the north edge, flush with it. A macro's pins are on its left edge in M4, so each macro is placed unrotated (R0, pins facing west) or mirrored (MY, pins facing east), and every pin edge faces a logic channel of at least 12 um.

.. list-table:: Macro row, west to east
   :header-rows: 1

   * - Macros
     - Orientation
     - Channel in front of the pins
   * - ``u_way0``, ``u_way1``
     - R0, MY (back to back)
     - 12 um west, 21.4 um east (shared with ``u_way2``)
   * - ``u_way2``, ``u_way3``
     - R0, MY (back to back)
     - 12 um east
   * - ``u_descriptor_table``
     - MY
     - 12 um east, facing the routing table
   * - ``u_routing_table``
     - R0
     - the same channel
   * - gap of 34.5 um
     -
     - configuration logic, below the AXI4-Lite pins
   * - ``u_walk.u_cache.u_walk_way0``, ``u_walk_way1`` (stacked)
     - MY
     - 12 um east, to the core edge

The two walk-cache ways stand one M4 pitch (48 nm) apart. The lowest pin of the upper way lies 48 nm above its edge, and the lower way's blockage counts as wide metal, which needs 72 nm of spacing, so abutted ways would leave a spacing error between two macro shapes that no routing can mend. In the first trials (run 011) the gap moved the global placement enough to lose about 40 ps of setup at placement, on the paths from the cache ways through the hit logic to the miss contexts. The clock stage now clocks the capture registers of those paths late where their own outputs have room (Clocks and modes), which gives the placement the margin to take such a change.

The ways are 84 um tall, which leaves a south band of 56.4 um free of macros for the request, response and AXI4 pins and their escapes. The intake, the lookup pipeline, the contexts and the pending buffer are placed there by the placer, and the walk engine settles in the east below its macros. The channels in front of the macro pins are held to half density during global placement, so that the M4 escapes of the pins find room, and the limit is removed before detailed placement. A 1 um ring around each macro is kept free of cells.

Pins are on M5. The 522 south pins are spread evenly over the edge, west to east: request, response, AXI4 read address, AXI4 read data, each group in the host bridge's port order. The 159 north pins hold the AXI4-Lite port, clocks, resets and test ports, at a 0.192 um pitch, with the clock pins in the middle of the edge. The order is kept in one file of the flow (``flow/iommu_pins.txt``), which the pin placement reads and which is handed over.

Power grid
----------

The grid uses M1 to M7 only, and the chip's bumps land on the M7 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Share of the layer's tracks
   * - M1, M2
     - rails along every row
     -
   * - M5
     - 0.12 um straps at a 5.4 um pitch, and 2.16 um over the macros to reach their M4 supply bars
     -
   * - M6
     - 0.288 um straps at a 5.4 um pitch
     - 15.7% (limit 20%)
   * - M7
     - 0.544 um straps at a 5.0 um pitch, VDD and VSS alternating, and seven more VSS straps midway between them over the walk cache
     - 31.0% (limit 35%)

The M7 pitch of 5 um divides the planned 50 um bump pitch, so every bump lands on the same pattern of straps. Each bump is a 16 um pad, which covers three straps of its rail, and sign-off gets a source point on each of them. Chip integration must confirm the bump pitch and pad size. The walk cache fills the north-east corner, north and east of the last VSS bumps, so its ground current would reach them through three M7 straps only, which gave a VSS drop of 3.58% in run 012. The seven added VSS straps bring it to 2.38% (run 016), and the two western ones lie under the VSS pads of the column at x = 183.16 um, which then cover five straps. The vias between the M6 and M7 straps are given a cut pitch, because the generator's default packing breaks the V6 spacing rule.

Spare cells
-----------

From release 2.0 the base layers hold spare cells, so that a later logic change can be made in metal alone. They stand in groups of 19 LVT cells (``_ASAP7_75t_L``), the flavour that synthesis maps the logic to.

.. list-table:: A spare group
   :header-rows: 1

   * - Roles
     - Cells
     - Inputs
   * - ``inv0``, ``inv1``
     - INVx2
     - 1 each
   * - ``nand2``, ``nor2``, ``and2``, ``or2``, ``xor2``
     - NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x2
     - 2 each
   * - ``ao21``, ``oa21``
     - AO21x1, OA21x2
     - 3 each
   * - ``aoi22``, ``oai22``, ``and4``
     - AOI22x1, OAI22x1, AND4x1
     - 4 each
   * - ``buf``
     - BUFx4
     - 1
   * - ``flop``
     - SDFHx1, the block's scan flop
     - 4 (CLK, D, SI, SE)
   * - ``gate``
     - ICGx1, the clock gate
     - 3 (CLK, ENA, SE)
   * - ``tie0`` to ``tie3``
     - TIELOx1
     - none

A group thus holds 15 logic cells with 38 inputs and 4 tie cells, 7.83 um of row or 2.11 um2 in all. The mix follows the one logic change made so far on a routed layout, the invalidate-all patch of release 1.2, which used INVx1, OAI22x1, AO21x1, OA21x2, OA31x2, NOR3xp33, OR2x2, AND4x1, AND5x1, AO31x2, SDFHx1 and two buffers. The group covers those functions with its two-level AND-OR and OR-AND cells and its 4-input AND, and a wider function takes two of its cells (an OA31 as an OR2 into an OA21, an AND5 as an AND4 into an AND2). The XOR serves parity and compare fixes. The register and the clock gate let a fix add state on an ungated or a gated clock.

Placement
   The groups stand on a lattice of 16.2 um by 13.5 um over the core, whose points are found from the rows. A group is placed as a tight cluster over three adjacent rows, each row's run centred on its point, so that a fix finds all of its cells together. A point is kept where the rows hold the cluster clear of the keep-outs: 3 um around each macro (its 1 um halo and 2 um more), the 6 um band along the south edge, where the port buffers stand, and the mouth of each pin channel, 12 um above and below the macro row's lower edge, because the pin escapes need that room. Where a lattice point misses, the cluster goes to the nearest point within half a pitch that holds it, or is left out. Any standard cell that is then farther than 18 um from a group centre gets a group of its own at the nearest point that holds one, and the scan stage fails if a cell stays farther than 20 um. On this floorplan the lattice gives 96 groups, 1,824 spare cells and 203 um2, 2.2% of the standard-cell area, and no extra group is needed. The spares are added after the floorplan, so they do not enter the starting utilization.

Names
   Each spare is named ``spare_gNNN_ROLE``, where NNN is the group number from 000 and ROLE is one of the roles above. The tie nets of a group are ``spare_gNNN_low0`` to ``spare_gNNN_low3``, because the SPEF reader and Yosys fail on a net and an instance of one name.

Ties
   Every input of a logic cell is tied low by one of the four tie cells of its own group, the flop's CLK, D, SI and SE and the clock gate's CLK, ENA and SE included. A tie cell drives at most 10 inputs, and the spare check fails a tie cell with more than 12. The outputs are left unconnected, and the supply pins are connected to VDD and VSS by the global connection rules like every other cell.

Tied clock pins
   The clock pins of the spare flop and the spare clock gate are tied low, so the timer lists their pins as unclocked and unconstrained. The constraint check of every stage, which otherwise stops on such a pin, skips exactly the pins of the listed spares, reports how many it skipped and still fails on any other pin. The spare flop is in no scan chain, and the scan stage's flop count, the clock stage's clock-gate flavour swap and clock-root trace, and the project's cell and floorplan checks skip the listed spares in the same way.

Protection
   Every spare gate, the spare clock gate and the tie cells are set dont_touch at creation, so that no repair resizes, buffers or removes them. The spare flop is not, because a dont_touch flop stops the clock-tree builder (ODB-0370). dont_touch does not keep a cell in place, so every spare is set FIRM right after legalization. The closure stage gives other tie loads a tie cell of their own, but it leaves the spare tie nets as they are.

.. list-table:: Spare lists in the build folder
   :header-rows: 1

   * - File
     - Written by
     - Line for each spare
   * - ``spares.txt``
     - the scan stage, when the spares are created
     - instance, master, group, x and y in um of the lower-left corner as placed before legalization
   * - ``spares_firm.txt``
     - the detailed placement stage, right after legalization, when every spare is set FIRM
     - instance, master, group, x and y in um, orientation

Comment lines start with ``#``. ``spares_firm.txt`` is the reference place of every spare for every later stage. The spare check (Autunite-IOMMU checks) runs after every stage from the scan stage on and in ``make signoff``, and holds each database to the lists. The spares count in the SLVT share of the cell check, which also reports the share without them.

Metal-only fix
   To make a logic change on this layout in metal alone, take the spares from the groups nearest the change. Lift dont_touch from the spares and the tie cells that the fix rewires, and rewire them in metal. Connect a spare flop's CLK to the nearest ungated leaf net of the right clock and check its clock-pin slew and its skew there, as the release 1.2 register was checked. Stitch the flop into its scan chain next to a neighbour on that leaf and check shift-mode hold on the two new connections. Route only the touched nets, with every other wire held (run 019). Sign off with a ``[frozen]`` table that keeps ``base_layers`` as well as the ports, the pins, the outline, the placement and the clock tree.

Hand-off timing views
---------------------

The block is handed over with timing models and constraints for each mode (func, shift) and corner (slow, typical, fast). The decisions:

* Form: a pair of Liberty libraries for each mode and corner, the early one read with ``read_liberty -min`` and the late one with ``-max``. Both hold the same checks and clock-tree arcs; the clock-to-output arcs hold the early or the late delays.
* Arcs at the pin: each arc is characterized with the pin driven by an ideal ramp or loaded by a lumped load, without the SDC's driving cells and loads. An input's capacitance is its port net's, pins and wire.
* On-chip variation: the arcs carry the block's derates (0.95 and 1.05, SRAM macros 0.90 and 1.10), and the chip applies no derate to the model instance, so the SRAMs' extra derate is kept on every port path.
* Constraints: each mode's SDC is handed over as sign-off reads it at each corner, with the register clock pin that the port-budget helper chose named as ``-reference_pin`` and no file sourced.
* Check: every port's setup and hold slack from the model pair equals the flat routed timing within 5 ps, at every mode and corner, with the SDC's drivers and loads and with another driver and load on both sides. The tolerance is derived in the Autunite-IOMMU checks (Timing-model check).

RTL freeze
----------

The RTL under ``rtl/`` is frozen. The first routed layouts and the whole sign-off runs on them (runs 010, 012 and 016 in the runs table) called for no change of the design's logic. Their misses came from the flow: a name clash in the clock nets, a gated register that the clock stage moved onto an ungated tap, macros left unfixed by an ECO step, slew and hold without repair after routing, setup on the merge-or-allocate decision, the VSS drop at the walk cache, the spacing between the walk-cache macros and a tie cell with a 198-pin net, all mended in the flow. Run 016 is signed off with nothing open. Sign-off's coverage check stood at 99.4% of lines and 99.0% of branches on that RTL, and stands at 99.4% and 98.8% with invalidate all (run 019), against its bars of 90%, with no exclusion. It runs in CI (``make ci``).

The final outline that the 52% starting utilization gives is a die of 216.864 x 144.720 um (31,385 um2) with a core of 212.544 x 140.400 um (29,841 um2). The utilization measured at the floorplan is 51.47% (runs 012 and 016).

A later RTL change needs a reason from a report, a review finding, a failing test or a new requirement, and is listed here with that reason. The walk arbiter, now ``iommu_round_robin``, gained an assertion that checks each grant against a plain model of the rotation, because sign-off's mutant 9 in that arbiter survives the port-level bench (Autunite-IOMMU verification plan). The model and the assertion are left out of synthesis, and the synthesized netlist is byte for byte the same as before. The setup miss of run 012 on the pending entries' gate enables is taken up in the clock stage (Clocks and modes) rather than by a registered enable for those gates, so the RTL of the decision is unchanged. The pending buffer's answer selection and the fill staging among Done contexts took the lowest ready entry or context and, for answers, chose again in every cycle whether or not the last choice had been granted. Freed entries and contexts are taken again lowest first, so under a steady stream of requests to one Done context an older entry could wait without bound, and a stale context whose entry waited so kept INV_BUSY at 1 (the testbench's answer-bound step, Autunite-IOMMU verification plan). Both now hold their choice until it is granted and choose the next one in turn through ``iommu_round_robin`` (Answers).

Invalidate all (Invalidation) was required for release 1.2, which added it as a functional ECO on the routed database of release 1.1 (runs 019 and 020). Release 2.0 takes the change into the RTL and the testbench. The RTL adds ``match_all`` and its OR gates, accepts the value 4 in the ``INV_CMD`` check of the AXI4-Lite port, sets ``CONFIG[20]`` and adds the assertion on the accept cycle, and it is synthesized with the same script and settings as release 1.1. Release 2.0 also places spare cells in the base layers (Spare cells). Release 1.1 can still be built from commit ef36209, and release 1.2, whose ECO scripts live there, from commit e041ec2.

Verification
------------

The reference model and the self-checking testbench were written from this specification and the interface page alone, not from the RTL. The runs, what each covers and the review findings that they check are listed in the Autunite-IOMMU verification plan. The fill, merge and invalidation rules were model-checked in Murphi while the RTL was written, as described in the Autunite-IOMMU protocol models. The one rule that the models found missing (Pending buffer) was added here, and the testbench checks it on the RTL. For release 1.2 the message model gained invalidate all and a run with two endpoints, in which it found no error.
