Autunite-IOMMU protocol models
==============================

The fill, merge and invalidation rules of the translation cache are checked with two Murphi models before and beside the RTL. The message model treats every unit of the block as a state machine that sends and receives messages with any delay, and it checks that the rules are right in any order that the channels allow. The pipeline model runs the lookup pipeline cycle by cycle, P0 to P4, and it checks that the fixed timing of the Autunite-IOMMU specification gives the order that the rules need. Both are explicit-state models for rumur. They sit in ``protocol/iommu_messages.m`` and ``protocol/iommu_pipeline.m``.

Running the models
------------------

You need the Debian package ``rumur`` and gcc. The make targets generate each checker, compile it with ``gcc -O2 -mcx16`` and run it on 4 threads. They print one line per step and keep the checker, its C source and its log under ``build/protocol``. A run that reports an error, cannot be built or runs past 300 s fails the target.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Wall time
   * - ``make model``
     - The pipeline model and the message model, each in two configurations. Each run must end with "No error found".
     - about 8 minutes
   * - ``make model-faults``
     - Twenty-one broken variants. Each must report its own error, or the target fails.
     - about 6 minutes

A broken variant is the model with its ``FAULT`` constant changed. The target writes the changed copy under ``build/protocol`` and checks that the substitution took place, so a variant never drifts from the model. To look at a counterexample, read the log of the run. A trace without symmetry reduction and with the shortest path comes from ``rumur --threads 1 --symmetry-reduction off``.

Model size
----------

Both models run at the smallest size at which requests collide: one endpoint with two pages that share a cache set and a 2 MiB region, two ways, two miss contexts and two pending entries. Every invalidation by endpoint or by page targets endpoint 0 and page 0, which loses no case because the endpoints and pages are interchangeable in the models. Fields that a state does not use are undefined, so that equal states merge.

The fill and answer sources of the pipeline model keep their last-granted context or entry only while one of their contexts or entries waits for the P0 slot. A context waits while it is Done with its fill not yet issued, and an entry waits while its context is Done and its request has left P2. When none waits, the number is undefined, so that states which differ only in it merge. When two or more wait again while it is undefined, the ``choose`` rule sets it to each possible value in turn before the next cycle. The model therefore leaves out which context or entry the block granted last while none of them waits. This loses no case, because every value is tried at the first point where it decides an order, and while any context or entry waits the order is exactly the block's. The model can take an order that the block would not take after the same history, so a failure seen only in such an order would have to be checked against the RTL. None has been seen.

Invalidate all (added in release 1.2) differs from an invalidation by endpoint only when a second endpoint holds translations. The message model's ``messages_endpoints`` run therefore has two endpoints with one page each, in which endpoint 1 is covered by invalidate all and by no other kind. With two endpoints and two pages each, the run had explored more than 100 million states after 400 s without ending, and it would grow further, so the run keeps one page an endpoint.

.. list-table::
   :header-rows: 1

   * - Constant
     - Message model
     - Pipeline model
     - Block
   * - Endpoints, pages
     - 1, 2 (2, 1 in the endpoints run)
     - 1, 2
     - 256 endpoints, 2\ :sup:`44` pages
   * - Ways, sets
     - 2, 1
     - 2, 1
     - 4, 256
   * - Miss contexts
     - 2
     - 2
     - ``MISS_CONTEXTS``
   * - Pending entries
     - 2
     - 2
     - 64
   * - Request IDs in flight
     - 2
     - 3
     - unlimited
   * - Intake queue
     - unordered set
     - 2
     - 8
   * - Output buffer
     - 2
     - 2
     - 8
   * - P0 to P1 channel
     - 3 messages
     - one stage
     - one stage
   * - Sweep steps
     - 2 by endpoint, 1 by page
     - 2 by endpoint, 1 by page
     - 256, 1

Request IDs are a scalarset, so rumur merges states that differ only in their numbering. Invalidations are not counted. When INV_BUSY clears, the model checks the block and then forgets which translations were old, so the next invalidation starts from the same states.

Message model
-------------

The message model has these units: the request port, the lookup pipeline with the ways and the descriptor table, the miss unit (contexts and pending buffer), the walk engine with memory and the walk cache, the invalidation unit and the response port. Messages from P0 to P1 and from P1 to the response port pass through ordered channels, because the pipeline keeps their order. Walk messages have one slot for each context and can be taken in any order. Every message is taken by a rule of its own, and a rule that finds its receiver in a state that does not expect the message stops with an error.

.. list-table::
   :header-rows: 1

   * - Message
     - From, to
     - Error when it arrives
   * - Request
     - request port, intake
     - never, the ID must be free to send it
   * - Lookup result
     - P0, P1
     - the request is not in the pipeline
   * - Merge or allocate (decided at P1)
     - P1, miss unit
     - part of the P1 rule, which sees the contexts and entries as they are
   * - Walk read, walk return
     - context, walk engine and back
     - the context is not walking
   * - Fill
     - P0, P1
     - the context has no fill in flight
   * - Answer
     - P0, P1
     - the context is gone, or the request does not wait for an answer
   * - Response
     - output buffer, host
     - the request is not outstanding
   * - Invalidation start and stale marking
     - configuration port, invalidation unit, miss unit
     - another invalidation is running
   * - Sweep step
     - P0, P1
     - no invalidation is sweeping
   * - Walk-cache clear
     - invalidation unit, walk engine
     - no invalidation is running
   * - Drain mark, INV_BUSY clear
     - invalidation unit, P1, output buffer, host
     - no drain is running
   * - Descriptor write
     - configuration port, P0, P1
     - no table access was started

Invalidate all (added in release 1.2) is a fifth kind of invalidation start. As for the other ``INV_CMD`` commands, the tables in memory change before it starts, here those of every endpoint. Its stale marking covers every open context, its sweep step matches every valid way, and the walk cache is blocked for every endpoint, both for the lookup at the start of a walk and for the write at its end. The walk-cache clear of an invalidation by endpoint or invalidate all empties the whole walk cache, as in the block, and that of an invalidation by page empties the entry of endpoint 0. With one endpoint, invalidate all is the same as an invalidation by endpoint, so the model leaves it out of such runs.

Because the channels can hold messages for any time, the model replaces the two timed margins of the specification with orders. A closing context is freed only once its fill and its answers have passed P1, which is what the two Closing cycles give in the pipeline. A stale marking waits while a lookup result is in the P0 to P1 channel, because in the pipeline the one lookup between its read and its decision decides at the marking edge. A descriptor write starts its invalidation after it has passed P1, where the message model also makes the P2 checks.

The message model leaves out the forward compare, the output buffer reservation, the slot arbitration, the access-key and length faults, and the P2 release of a context that P1 has just opened. It decides hit, release, merge and allocate at once in P1. With three request IDs it reaches 35 million states, and the liveness proof does not end within five minutes, so it runs with two. Cancel and replay still occur with two, for example when one context is stale and still walking and the other has not been freed yet.

Pipeline model
--------------

One rule is one ``core_clk`` cycle. It reads the registers as they stand at the start of the cycle and writes them at the edge, stage by stage: the response handshake, P3 into the output buffer, P2, P1, the P0 grant, the walk result, Closing and free, stale marking and the invalidation sequence. A second rule presents a request on the request port before a cycle.

The model holds the P1 to P3 registers, the output buffer with its reservations counted from P0, the intake queue that keeps a request until P1 accepts it, the two ways with their valid bits and macro words, the contexts with their states (Free, Open, Walking, Done and Closing with its two cycles) and stale marks, the pending entries with their checked flag and fault code, the descriptor and the walk cache. The P0 grant alternates between lookups and the other sources and rotates among fill, answer and invalidation step. The fill and answer sources take their contexts and entries in turn, from the one after the last granted. P0 compares the page with every context and with the request in P1, and P1 compares the endpoint with every context and with the request in P2. A lookup in P1 that can neither merge nor allocate is cancelled with the lookup in P0, and both are issued again in order. P2 releases a context or a pending entry when the descriptor is invalid. Answers take their own P0 slot and read their context in P3. Nothing else stalls, replays or bypasses.

The environment chooses, in each cycle, whether a request arrives and with which page, whether ``rsp_ready`` is 1, whether one walk returns and whether it returns a leaf or a fault, whether an invalidation starts and of which kind, and when the walk-cache clear ends. The kinds are invalidation by endpoint, invalidation by page, a descriptor write with a new table base and a descriptor write that makes the endpoint invalid. For an invalidation command, the tables in memory change at the start.

With access-key faults and invalidations together, an earlier version of the model passed 39 million states in ten minutes without finishing, so the pipeline model runs twice. The default run has every invalidation and requests that pass their key. The key run has requests that may fail their key and no invalidation.

The pipeline model has no invalidate all. The command runs through the cycles of an invalidation by endpoint and only forces the endpoint comparisons to match, and with one endpoint the two are the same.

The pipeline model leaves out the routing table and routing writes, requests that are not keyed, bypass and range rules other than an invalid descriptor, length and permission faults, the separate reads of a walk and their AXI4 IDs, the post-reset sweep, both resets and table reads. A walk is one event with any latency. The walk cache has one entry for the endpoint's region. With two pages in two ways a fill never finds the set full, so the pseudo-LRU state is not modelled.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Pipeline model
   * - Every request is answered exactly once
     - Each request state is backed by a message or an entry, and an answer or response that finds its request in another state is an error.
     - Every accepted request is held in exactly one place (intake queue, P2 or P3, pending entry, answer in flight, output buffer), and a response for a request that is not outstanding is an error.
   * - No translation from before an invalidation leaves after INV_BUSY has cleared
     - When INV_BUSY clears, no valid way, walk-cache entry, context, lookup result or response holds a translation that was made from the tables before the change. After invalidate all this covers every endpoint.
     - The same check, over the ways, the walk cache, the contexts, the stages and the output buffer.
   * - No tag sits in two valid ways of one set
     - Invariant over the ways.
     - Invariant over the ways.
   * - A stale context fills nothing
     - A fill of a stale context is an error.
     - A fill of a stale context is an error.
   * - No deadlock
     - rumur's liveness check, which requires that from every reachable state a state with no request outstanding can be reached. rumur also reports a state with no way out.
     - A counter of cycles without a response handshake, while a request is outstanding and neither ``rsp_ready`` nor a walk holds the block up, must not pass 16. The longest such wait in the default run is 12 cycles.
   * - Each response carries its own page's translation
     - Checked at the response port.
     - Checked at the response port, with the access-key fault where the request failed its key.

The deadlock checks are weaker than "every request is answered under fair ``rsp_ready``". The liveness check asks only that some continuation answers every request. The counter is reset by any response, so it would not see one request starve while others are answered. The longest wait was found by running the default configuration with ``STALL_LIMIT`` at 11, which failed with that error, and at 12, which passed.

Results
-------

The last runs of ``make model`` and ``make model-faults`` gave the figures below on 15 cores. ``make model`` ran beside two other model runs of 4 threads, and ``make model-faults`` ran alone. The longest broken variant, ``messages_wait_in_p1_liveness``, took 87 s.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``pipeline`` (default)
     - 8,639,832
     - 29,573,596
     - 174 s
     - no error
   * - ``pipeline_keys``
     - 558,526
     - 1,197,718
     - 7 s
     - no error
   * - ``messages``
     - 4,956,273
     - 16,878,487
     - 94 s
     - no error, liveness proved
   * - ``messages_endpoints``
     - 6,819,883
     - 22,666,646
     - 117 s
     - no error, liveness proved

Each broken variant fails with the error that its property gives.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Reported error
   * - ``pipeline_no_forward_compare``
     - P0 does not compare with the request in P1
     - no tag sits in two valid ways of one set
   * - ``pipeline_busy_before_drain``
     - INV_BUSY clears without the drain
     - translation from before the invalidation can be used after INV_BUSY cleared
   * - ``pipeline_stale_fill``
     - a stale context may fill
     - stale context fills the translation cache
   * - ``pipeline_stall_in_p1``
     - P1 waits for a context instead of cancelling (key run)
     - accepted request not answered within STALL_LIMIT cycles
   * - ``pipeline_answer_before_check``
     - an entry may be answered while its request is in P2
     - every accepted request is held in exactly one place
   * - ``pipeline_keys_answer_before_check``
     - the same, key run
     - access fault lost
   * - ``pipeline_page_match_kept``
     - the P0 page match is not cleared for a context opened at that edge
     - response carries the translation of another page
   * - ``pipeline_walk_cache_open``
     - walks use the walk cache during an invalidation
     - translation from before the invalidation can be used after INV_BUSY cleared
   * - ``pipeline_no_closing``
     - a context is freed without its Closing cycles
     - answer reads its context after the context was reused
   * - ``messages_busy_before_drain``
     - INV_BUSY clears without the drain mark
     - translation from before the invalidation can be used after INV_BUSY cleared
   * - ``messages_stale_fill``
     - a stale context may fill
     - stale context fills the translation cache
   * - ``messages_free_before_fill``
     - a context is freed before its fill has passed P1
     - fill passed P1 for a context that has no fill in flight
   * - ``messages_walk_cache_open``
     - walks use the walk cache during an invalidation
     - translation from before the invalidation can be used after INV_BUSY cleared
   * - ``messages_answer_keeps_entry``
     - an answer does not free its entry
     - answer for a request that is not waiting for it
   * - ``messages_wait_in_p1``
     - P1 waits for a context instead of cancelling
     - deadlock
   * - ``messages_wait_in_p1_liveness``
     - the same, with rumur's deadlock check off
     - liveness property "every request is answered" violated
   * - ``messages_mark_during_lookup``
     - the stale marking may fall between a lookup's read and its decision
     - no tag sits in two valid ways of one set
   * - ``messages_all_skips_contexts``
     - invalidate all marks only the contexts of endpoint 0 (endpoints run)
     - translation from before the invalidation can be used after INV_BUSY cleared
   * - ``messages_all_skips_ways``
     - invalidate all sweeps only the ways of endpoint 0 (endpoints run)
     - translation from before the invalidation can be used after INV_BUSY cleared
   * - ``messages_all_walk_cache_lookup_open``
     - during invalidate all, walks of endpoint 1 look up the walk cache (endpoints run)
     - translation from before the invalidation can be used after INV_BUSY cleared
   * - ``messages_all_walk_cache_fill_open``
     - during invalidate all, walks of endpoint 1 write the walk cache (endpoints run)
     - translation from before the invalidation can be used after INV_BUSY cleared

Findings
--------

Answer issued while the request is still in P2
   The Autunite-IOMMU specification, Pending buffer, writes an entry at the end of P1 and its fault code at the end of P2, and lets an answer slot free the entry. It does not say that the answer must wait for P2. When a request merges into a context whose walk has just ended, its answer can be granted in the cycle in which the request is in P2. The answer then carries no fault code, and if P2 releases the request, the request leaves twice. The fix that the models use, and that is proposed for the specification, is that a pending entry can be answered only from the cycle after its request has left P2. The cost is at most one cycle on such an answer.

   Key run, request C fails its access key. Context c1 holds page 1 for request B.

   .. list-table::
      :header-rows: 1

      * - Cycle
        - P0
        - P1
        - P2
        - Event
      * - 0
        -
        -
        -
        - C is transferred. The walk of c1 is outstanding.
      * - 1
        - C
        -
        -
        - c1's walk returns a leaf at the end of the cycle.
      * - 2
        - fill c1
        - C
        -
        - C read the ways before the fill. It misses and merges into c1 (Done).
      * - 3
        - answer C
        -
        - C
        - P2 writes ACCESS_FAULT into C's entry, which the answer slot reads without it and frees.
      * - 6
        -
        -
        -
        - C's answer enters the output buffer with OK and page 1's real address.
      * - 7
        -
        -
        -
        - C leaves with OK instead of ACCESS_FAULT.

   Default run, descriptor write that makes the endpoint invalid. Context c1 holds page 1, request C waits in the intake queue.

   .. list-table::
      :header-rows: 1

      * - Cycle
        - P0
        - P1
        - P2
        - Event
      * - 0
        - table write
        -
        -
        - The descriptor write takes the slot.
      * - 1
        - C
        - table write
        -
        - The descriptor is written, VALID 0.
      * - 2
        -
        - C
        - table write
        - C reads the new descriptor and merges into c1, which is not stale yet. The write marks c1 stale at the end of the cycle, and c1's walk returns.
      * - 3
        - answer C
        -
        - C
        - P2 releases C, which leaves with UNROUTED and removes its entry. The answer slot takes the same entry.
      * - 4
        -
        - answer C
        -
        - Two responses for C are in flight.

Closing length
   The specification, Miss contexts, keeps a context in Closing for two cycles so that a lookup that read the set before the fill still finds it. In the pipeline model that lookup is in P1 in the fill's own cycle and merges at the same edge, and a merge at the edge where the context would close keeps it in Done. The two cycles are needed for another reason. The last answer, issued in P0 in cycle *u*, reads the context's result in P3 in cycle *u* + 3. The context is free from that cycle and can be opened again at its end at the earliest. With one Closing cycle the model reports that an answer reads a context that was opened again. The proposed wording for the specification names this reason, and adds that a freed context keeps its result registers until it is opened again.

Stale marking and the lookup window
   In the message model, a stale marking that falls between a lookup's read of the ways and its decision puts one tag into two ways. The lookup read the set before a fill, then finds the filling context stale, opens a new context and fills again. The pipeline meets the rule because that window is one edge. A register inserted between the macro outputs and P1 to gain timing would widen it, and would also leave the forward compare one stage short. The models must then be run again with the extra stage.

Invalidate all
   The rule as the specification gives it passed the endpoints run, and no counterexample came up while the model was written. Each of the four broken variants, one for each group of OR gates that the command adds, fails within seconds on endpoint 1, which only invalidate all covers. The testbench cases below repeat their counterexamples at the ports.

Margins
   Two timed rules of the specification hold with one cycle to spare. Marking the contexts stale one cycle after the descriptor write's slot, not two, passed the default run. Draining only the responses in P3 and the output buffer, not P1 to P4, also passed. Both were single runs of the default configuration with the change made by hand. The specification needs no change for them.

Testbench cases
---------------

The first two cases repeat the counterexamples above at the ports. The exact cycle at which a read beat completes a walk, or a TABLE_CMD write reaches P0, depends on the RTL, so each case sweeps its timing over a window.

Fault code of a merged request
   Set up one endpoint with a key that passes function F1 and refuses function F2 of the bus. Send a request from F1 to page X, which misses, and hold its read data. Then send a request from F2 to page X. Return the read data so that the walk ends from 4 cycles before to 4 cycles after the second request's handshake, one run per offset, with ``rsp_ready`` held at 1. The F2 request must be answered once, with ACCESS_FAULT and ``rsp_addr`` 0, and the F1 request once, with OK. This fits the ``keys`` run.

Release of a merged request by a descriptor write
   Send a request to page X of endpoint E, which misses, and hold its read data. Write E's descriptor with VALID 0 through TABLE_CMD. Send a second request to page X of E, and return the read data of the first. Sweep the second request's handshake from 0 to 12 cycles after the TABLE_CMD write handshake and the read data from 4 cycles before to 4 cycles after the second request, with ``rsp_ready`` held at 1. The second request must be answered once, with UNROUTED. The first is answered once, with OK or UNROUTED, and INV_BUSY returns to 0. This fits the ``tables`` run.

Reuse of a context right after its last answer
   This case is not a counterexample, but it checks the Closing reason above in the RTL. Open every context with one request each and hold all read data. Queue one more request to a new page, which is cancelled and replayed while no context is free. Return one walk. The waiting request then opens the freed context at the first possible cycle, while the last answer of the old context is in P3. Each response must carry its own page's real address.

The four cases below (added in release 1.2) repeat the counterexamples of the invalidate-all variants at the ports. In each of them ``INV_ENDPOINT`` holds endpoint E0, which carries no traffic in the case, and the traffic is on endpoint E1. A command that ran as an invalidation by endpoint of ``INV_ENDPOINT`` therefore fails every case. ``rsp_ready`` is held at 1.

Stale marking of every endpoint
   In the model's trace, a request to E1 opens a context, and its walk reads the old tables. The tables change and invalidate all starts. The marking skips the context, the sweep and the walk-cache clear end, and INV_BUSY clears while the context still holds the old translation, which it fills later. At the ports, send a request to page X of E1, which misses, and hold its leaf read data. Change the leaf TCE of X and write 4 to ``INV_CMD``. Return the read data from 0 to 12 cycles after the B response, one run per offset. The request is answered once, with the old or the new translation, and INV_BUSY must stay 1 until that answer has completed its handshake. After INV_BUSY reads 0, a request to X of E1 must read the leaf TCE again and carry the new translation.

Sweep of every endpoint
   In the model's trace, page X of E1 is walked, filled and answered. The tables change and invalidate all starts. Neither sweep step clears the way that holds E1, and INV_BUSY clears with the old translation valid. At the ports, translate X of E1 and confirm the fill with a hit. Change the leaf TCE of X, write 4 to ``INV_CMD`` and wait until INV_BUSY reads 0. A request to X of E1 must miss, read the leaf TCE and carry the new translation. Repeat with the four ways of one set held by four endpoints other than E0, and in sets 0 and 255.

Walk-cache lookup blocked for every endpoint
   In the model's trace, a full walk of E1 fills the walk cache and is answered. The tables change and invalidate all starts and marks. A second request to E1 misses and opens a context after the marking, and its walk takes the old leaf table from the walk cache before the clear. INV_BUSY clears while that context holds the old translation. At the ports, give E1 a depth of 2 or more and walk page X of E1, so that the walk cache holds the leaf table of the 2 MiB region of X. Point the region's level-1 TCE at a new leaf table and write 4 to ``INV_CMD``. Send a request to page Y of the same region from 0 to 8 cycles after the B response, one run per offset. Its walk must read every level from the root (D reads at depth D), and after INV_BUSY reads 0 a request to Y must carry the translation from the new leaf table.

Walk-cache write blocked for every endpoint
   In the model's trace, a request to E1 opens a context whose full walk reads the old tables. Invalidate all starts and marks the context stale, and the sweep and the walk-cache clear end. The walk then returns and writes the old leaf table into the walk cache, and INV_BUSY clears with that entry valid. At the ports, give E1 a depth of 2 or more with no walk-cache entry for the region of X. Send a request to page X of E1 and hold its leaf read data once the upper levels have been read. Point the region's level-1 TCE at a new leaf table and write 4 to ``INV_CMD``. Return the leaf data from 0 to 12 cycles after the B response, one run per offset. After INV_BUSY reads 0, a request to page Y of the same region must read every level from the root and carry the translation from the new leaf table.

Decisions
---------

The documents leave these points open. The models decide them as a user of the block would expect.

* An answer waits until its request has left P2 (the finding above).
* A cancelled lookup returns its output buffer reservation, and so does the lookup in P0 that is cancelled with it.
* A walk that ends in TRANSLATION_FAULT or BUS_ERROR fills nothing. Its context answers and closes.
* A context fills at most once. A merge in Closing sends it back to Done without a second fill.
* The forward compare merges only into a context that takes merges. If the context of the request ahead is stale, the lookup uses the CAM or allocates.
* A merge and the close of a context at one edge leave the context in Done.
* A fill and a sweep clear of the same way at one edge leave the fill valid. Only a context that is not stale fills, so the word is new.
* A sweep step clears the ways that are valid in P1 and whose word, read in P0, holds the endpoint (or the page).
* A stale marking covers the contexts that exist before its edge. A context opened at that edge is not marked, and its walk starts after the edge with the walk cache blocked.
* The walk cache is blocked from the marking edge until INV_BUSY clears, both for the lookup at the start of a walk and for the write at its end.
* The drain starts in the first cycle in which the last sweep step has passed P1, the walk-cache clear has ended and no stale context remains.
* The P0 compare also sees the key left in a free context. The clear for a context opened at that edge hides it.
* Among fill, answer and invalidation step the grant rotates in that order. Within a source, contexts and entries are taken in turn from the one after the last granted, as the RTL does (specification, Answers). The RTL makes its choice one cycle ahead and holds it until it is granted, and the model chooses in the granting cycle.
* ``req_ready`` is 1 when the intake queue held fewer requests than its depth after the previous edge.
* Invalidate all has no target, so ``INV_ENDPOINT`` and the page registers play no part in it (added in release 1.2).
* Before invalidate all starts, the tables in memory of every endpoint may have changed.
* The walk-cache clear of invalidate all and of an invalidation by endpoint empties the whole walk cache. That of an invalidation by page empties the region's set.
* The walk-cache block of invalidate all covers every endpoint from the marking edge until INV_BUSY clears, for the lookup at the start of a walk and for the write at its end.
