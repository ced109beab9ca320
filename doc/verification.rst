Autunite-IOMMU verification
===========================

The testbench ``iommu_tb`` drives the block only at its ports, the way a host bridge, an AXI4 fabric and configuration software would, and judges every value it sees against a reference model written from the Autunite-IOMMU interface and the Autunite-IOMMU specification. It never looks inside ``dut`` and never overrides ``MISS_CONTEXTS``. It reads the number of contexts from ``CONFIG`` and sizes its tests from it.

Running it
----------

``make bench`` runs ``tests/run_bench.sh``, which builds the testbench once with Verilator and runs every line of ``tests/cases/bench_runs.txt`` from the project root, with ``+period_ns=1`` added last as sign-off adds it. You can name tests to run only those (``tests/run_bench.sh resets caches``). Logs are written to ``build/tb/logs/``, or to ``logs/`` under the folder that the ``BENCH_WORK`` variable names. A run passes when its last line is ``BENCH PASS``. Every failed check prints a line that starts with ``BENCH FAIL``, and the run ends with ``BENCH FAIL`` when any check failed. A run stops early after 40 failures or when it exceeds its cycle limit.

To repeat one run by hand, start ``build/tb/obj/iommu_tb +test=NAME +seed=N +period_ns=1`` from the project root. ``+trace_set=S`` prints the replacement model's view of cache set S in the ``caches`` run.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Part
     - File
     - Role
   * - Reference model
     - ``tb/iommu_model.sv``
     - Package ``iommu_model``: routing and descriptor tables with their write history, the TCE memory image with its change history, the outcome rules 1 to 10 and the set of outcomes a response may carry.
   * - TCE memory
     - ``tb/iommu_tb_memory.sv``
     - AXI4 read subordinate with random latency and ``arready``, out-of-order data across IDs, EXOKAY and injected SLVERR or DECERR, and the read-address checks. It can hold the data of one block and return it at a planned edge, and it records the handshake edges of the blocks that a test watches.
   * - Testbench top
     - ``tb/iommu_tb.sv``
     - Clocks and resets, request driver, response sink, scoreboard, AXI4-Lite manager, the environment of endpoints and tables, and the runs.
   * - Four-state check
     - ``tests/xcheck/``
     - Icarus run of the RTL from an unknown state (see below).

Both clocks come from ``+period_ns``. ``cfg_clk`` is ``core_clk`` divided by two with its rising edges on ``core_clk`` rising edges. ``scan_clk``, ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0, except in the test-mode step of the ``resets`` run. The testbench samples every port at the falling edge of ``core_clk``, which shows exactly what the next rising edge will see, and changes its inputs a quarter period after the rising edge. No input changes at a clock edge, so the same testbench runs on netlists without delays. Nothing is judged before the first edge at which a domain's reset is low, because gate-level runs start from random states.

Reference model
---------------

For each response the model forms every outcome that the interface allows and accepts the response if it matches one of them exactly, address and status. With no table write, invalidation or memory change in flight this set has one member. The set grows only where the Autunite-IOMMU interface, Ordering and shared resources, leaves the order free:

* A routing or descriptor entry may show its old or new value to a request whose request handshake is before the write's B response and whose response comes after the write started. Later requests see only the new value.
* A translation may come from any descriptor and any memory state since the last invalidation that covers it. Once ``STATUS`` has returned INV_BUSY = 0, a response whose handshake comes after that read must use the descriptor and the TCE tables as they were when the invalidation started, or later. This is checked on the response, not on the request, so a translation made before the invalidation that is still waiting at the response port fails the check.
* A walk reads its levels one after the other, so each level may come from the same or a later memory state than the level above it.
* After a core reset, every request in flight is dropped and the tables start empty.

Requests are matched to responses by tag. The driver gives every request a tag that no other open request holds, except in the ``faults`` run, which sends three open requests with one tag and accepts their answers in any order.

Checks at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Checks
   * - Request
     - ``req_ready`` is 0 in every cycle after an edge with ``core_rst_n`` low, and rises 256 to 260 cycles after ``core_rst_n`` rises. No handshake is taken while the logic is held in reset.
   * - Response
     - Every request is answered exactly once with an allowed outcome, and no response comes without a request. ``rsp_valid`` and the fields hold until the handshake. Each request has a watchdog counted in cycles with ``rsp_ready`` high. ``rsp_valid`` is 0 after a core reset edge.
   * - AXI4 read address
     - ARLEN 0, ARSIZE 5, ARBURST 1, ARLOCK 0, ARCACHE 4'b0011, ARPROT 3'b010, ARQOS 0, ARREGION 0, a 32-byte aligned address, ``arid`` below ``MISS_CONTEXTS``, at most one outstanding read for each ID, address and ID held until ``arready``, ``arvalid`` 0 after a reset edge.
   * - AXI4 read data
     - ``m_axi_rready`` is 1 from the third cycle after a core reset ends, and 0 after a reset edge. Reads issued before a reset are never answered after it.
   * - AXI4-Lite
     - OKAY, SLVERR or DECERR as the register table gives, with ``bready`` and ``rready`` held high or random. Read data of every register, byte strobes, TABLE_CMD and INV_CMD refused without all four strobes, INV_CMD refused without exactly one bit (from release 1.2, unless the word is 1, 2 or 4), refused before ``STATUS.READY`` and while INV_BUSY is 1. ``bvalid`` and ``rvalid`` only for a taken access, and held with their fields until ready. Every ready and valid output is 0 after a cfg reset edge.
   * - STATUS
     - READY is 0 after a core reset until the sweep ends. INV_BUSY reads 1 right after an invalidation by endpoint starts and while older responses wait at the response port, and returns to 0.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Review finding
   * - ``workload``
     - Mixed traffic on eight endpoints (depths 1 to 5, two buses on one endpoint, bypass windows, keys, unrouted buses, an invalid descriptor) with page remaps, invalidations, descriptor and routing writes. Then a window of 10,240 hits with ``req_valid`` and ``rsp_ready`` held high, which gives the figures.
     - R11
   * - ``streams``
     - 128-byte streams into new pages at depths 1, 2, 3 and 5, one from two buses of one endpoint, and two interleaved streams. Each page reads its leaf TCE exactly once.
     - R1
   * - ``keys``
     - An allowed and a refused function of one bus on one page, hitting and missing, in consecutive cycles and while a walk is open. Each request is answered once, and the page is walked once. Then the refused merge into an ending walk (see Directed timing cases). The key mask is then changed in traffic.
     - R2, S6
   * - ``overload``
     - More missing pages than contexts with the read data held back, then three rounds of more waiting requests than pending entries, with random key and length faults. Then 320 walks into new regions with fast read data, which time the walk engine's rotation (see Walk engine rotation), and last slow random misses. Every context has a read outstanding on its own ID, ``req_ready`` falls, and nothing is lost.
     - R3
   * - ``tables``
     - Register map, strobes and refused commands, then routing and descriptor writes and reads among hits at full rate. Descriptors are rewritten in traffic with a new key, a new bypass window, a new table base (a copy with new real pages) and as invalid. Then the release of a merged request by an invalid descriptor and the misses around a rebase (see Directed timing cases).
     - R4, R7, S3, R9
   * - ``answers``
     - Hits at full rate with a miss every tenth request, each with two more requests that merge. Each request must be answered within 500 cycles of ``rsp_ready``. Then, after a core reset, one request per cycle to a page whose walk faults, and to a readable page while its endpoint is invalidated, with every answer and the end of INV_BUSY bounded (see Answer bound).
     - R5
   * - ``invalidate``
     - Invalidations by page and by endpoint with ``rsp_ready`` low and older hits waiting, refused second commands, invalidations that must end within 1,500 cycles while hits go on at full rate, INV_BUSY at once after an endpoint invalidation, tables repointed during walks and a descriptor rebased during walks. Then the answers of a stale context held at the response port (see Directed timing cases), and 30 page invalidations of pages whose walk has just started, among back-to-back misses of the same endpoint, where every other missed page must be walked once. Then invalidations in mixed traffic. Then eight page invalidations while the intake word at the issue point has address bit 56 set, since an invalidation step takes its page from INV_PAGE but the P1 address register still loads the high byte of that word. In four rounds the eight intake entries all hold words of such requests, already answered, and in four rounds such requests wait at the issue point, one per cycle, while the steps run. The page was a hit before, and after INV_BUSY has read 0 it must carry its new real page.
     - R6, S2, R9
   * - ``resets``
     - Both resets at minimum length from the start, each reset alone and both together in mid-traffic, the first request and register access right after each reset, core-domain registers while the core is in reset, and a core reset and a cfg reset in each cycle around a register transfer. After a core reset every set is looked up once with endpoint 0. Last, a reset in test mode clocked by ``scan_clk`` alone (see Test mode).
     - R8
   * - ``backpressure``
     - Hits every cycle with ``rsp_ready`` toggling, random, and low for long stretches, with some misses. The intake queue fills. Last, the output buffer and the intake queue are filled with ``rsp_ready`` low (see Directed timing cases).
     - R11, S5
   * - ``faults``
     - Every status, bus errors at leaf and upper levels, EXOKAY, bypass window edges and a window that wraps, range limits at each depth, ``addr[63:56]`` not zero, page-crossing lengths, a bypass and a translated request with one ``addr[55:12]`` and an unrouted and a routed bus of one endpoint field in consecutive cycles, three open requests with one tag, descriptor depths 0 to 7, and leaf tables outside the walk cache's 512 GiB.
     - S1, S4
   * - ``mixed``
     - Everything at random, with cfg resets, remaps, key changes and ``rsp_ready`` changes in traffic.
     - all
   * - ``caches``
     - Every set once after the sweep, then twenty rounds of one access to every set, each predicted as a hit or a miss by a tree pseudo-LRU model and judged by latency (a hit within 24 cycles, a miss after at least 28, with read data after 30 cycles or more). Walk-cache read counts for a region's first and later pages, after page and endpoint invalidations, for a leaf table out of range and for a walk during an invalidation. Finally every context is opened and merged into, and no page is walked twice.
     - R1, R9

Each run takes its own seed (``+seed``), which drives the traffic, the latencies and the memory layout. The findings R10, R12 and R17 to R21 are covered by sign-off, the flow and the project's checks, not by the testbench.

Every case of the second review has a directed step of its own. The step prints the progress line given below, so you can find it in the log.

.. list-table::
   :header-rows: 1

   * - Finding
     - Run
     - Directed step (progress line)
   * - S1
     - ``faults``
     - bypass and translated requests with one page, consecutive cycles
   * - S2
     - ``invalidate``
     - answers of a stale context waiting at the response port
   * - S3
     - ``tables``
     - misses around a rebase of the descriptor
   * - S4
     - ``faults``
     - unrouted and routed bus of one endpoint field, consecutive cycles
   * - S5
     - ``backpressure``
     - output buffer and intake queue filled with rsp_ready low
   * - S6
     - ``keys``
     - refused request merging into a walk that ends around its handshake

Directed timing cases
---------------------

A pending entry can be answered only from the cycle after its request has left P2 (Autunite-IOMMU specification, Pending buffer). The first two cases below repeat the protocol models' counterexamples for this rule at the ports. The exact cycle at which a walk ends or a TABLE_CMD write reaches P0 is not visible at the ports, so each case sweeps its timing one cycle at a time over a window that reaches past the race on both sides. To place the timing, the memory holds the read data of the leaf TCE and completes its data handshake at a planned edge, and the testbench presents the second request for a planned handshake edge. A case whose request or read data misses its planned edge fails, and so does a sweep whose ends are not reached.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Sweep
     - Checked
   * - Refused request merging into an ending walk
     - ``keys``
     - Endpoint 0xb3, whose key passes function F1 of the bus and refuses F2 (``req_rid`` bit 1 flipped). A request from F1 misses, and a request from F2 to the same page follows. The read data returns from 16 cycles before to 4 cycles after the F2 handshake, one walk per cycle (21 walks).
     - F2 is answered exactly once with ACCESS_FAULT and ``rsp_addr`` 0, and F1 once with OK. At the early end F2 must hit the filled way (answer within 6 cycles), and at the late end it joins the walking context.
   * - Merged request released by an invalid descriptor
     - ``tables``
     - Endpoint 0xb3. A first request misses, and its descriptor is written with VALID 0 through TABLE_CMD. A second request to the same page is taken 0 to 12 cycles after the TABLE_CMD write handshake, and the first request's read data returns from 4 cycles before to 4 cycles after the second request (117 walks). The descriptor is made valid again after each walk.
     - Each request is answered exactly once and INV_BUSY returns to 0. The second request is UNROUTED if it was taken after the B response. Taken before it, it may also carry the old descriptor's translation, because the Autunite-IOMMU interface lets a request in flight during a table write see the old entry. Every distance from 0 to 12 cycles must be reached.
   * - Misses around a rebase (S3)
     - ``tables``
     - Endpoint 0x80 is moved to a copy of its tables with new real pages. A miss is taken 0 to 12 cycles after the TABLE_CMD write handshake, one per rebase (13 rebases).
     - The miss is answered once. After INV_BUSY has read 0, two more requests to its page must carry the new translation, which the reference model enforces.
   * - Stale answers at the response port (S2)
     - ``invalidate``
     - Endpoint 0x47, four rounds. Three requests wait for a walk whose leaf TCE is changed, the page or the endpoint is invalidated, and the walk is then let end with ``rsp_ready`` low, so the stale context answers into the output buffer and is freed.
     - INV_BUSY reads 1 in four polls while ``rsp_valid`` shows the answers waiting. After INV_BUSY has read 0, the page carries the new translation.
   * - Output buffer fill (S5)
     - ``backpressure``
     - 24 hits of endpoint 0x00 sent with ``rsp_ready`` low, twice.
     - Exactly 16 are taken (8 output entries and 8 intake entries) and ``req_ready`` stays 0. All 24 are answered once ``rsp_ready`` rises.

On the RTL as it stands, the refused request was answered ACCESS_FAULT at every offset. It hit within 5 or 6 cycles while the read data came 6 or more cycles before its handshake, and it was answered 9 to 16 cycles after its handshake from there on. In the descriptor case, a second request taken 0 to 2 cycles after the TABLE_CMD handshake was answered from the old descriptor and every later one UNROUTED, and no request was answered twice.

Test mode
---------

The ``resets`` run ends with one step in test mode. The testbench first holds a response (``rsp_ready`` low), a read address (``arready`` low) and an AXI4-Lite read response (``rready`` low) at the ports, so that ``req_ready``, ``rsp_valid``, ``m_axi_arvalid``, ``m_axi_rready`` and ``s_axil_rvalid`` are 1. It then stops ``core_clk`` and ``cfg_clk`` low and sets ``test_mode`` to 1 with ``scan_en`` at 0. Both resets are asserted for four ``scan_clk`` cycles of 10 ns. Every ready and valid output of both domains must then be 0, which shows that both resets act through the clock multiplexers. The testbench leaves test mode with every clock low, resets both domains again in functional mode and writes the tables. Sign-off adds ``+period_ns`` for ``core_clk`` alone, so the testbench sets the ``scan_clk`` period itself.

Walk engine rotation
--------------------

The walk engine serves its contexts in turn (Autunite-IOMMU specification, Walk engine), so a walk cannot be passed over indefinitely while other contexts keep the engine busy. In the ``overload`` run, two rounds of 160 requests go to new regions of the two endpoints with two-level tables (0x11 and 0xb3), with read data after 1 to 4 cycles. A new request is sent whenever fewer than ``MISS_CONTEXTS`` are open, so every context stays busy and few lookups are replayed. Every walk misses the walk cache and then fills it, so each context takes the walk cache twice per walk, and the walk cache rather than the P0 slots limits the rate. The leaf TCE read of every walk must have its address handshake within 10 cycles per context of the request handshake (160 cycles at ``MISS_CONTEXTS`` 16).

The bound was set from runs, not derived. On the RTL the longest wait over seeds 1 to 12 was 95 cycles. With a copy of the RTL in which the walk-cache arbiter always serves the lowest context first (line 51 of ``iommu_round_robin.sv`` inverted for every bit, in the walk-cache instance only), the longest wait was 628 to 642 cycles for each of those seeds, because the highest busy context waits until the round ends.

This step times the walks only. Waiting entries are answered in turn, and the ``answers`` run bounds the wait of each answer (see Answer bound).

Answer bound
------------

The pending buffer answers its waiting entries in turn (Autunite-IOMMU specification, Answers), so a ready entry waits for at most 63 other answers, however long requests keep arriving. The answer-bound step at the end of the ``answers`` run checks this at the ports. It resets the core and writes only routing entry 0 (VALID, endpoint 0) and the descriptor of endpoint 0 (VALID, DEPTH 2, KEY_MASK 0xFFFF, no bypass window). The memory holds ``arready`` at 1 and returns each read a fixed number of cycles after its address handshake, and ``rsp_ready`` stays 1. In each stream ``req_valid`` is 1 in every cycle, and every request goes to one page from bus 0, with a length of 8 at a random offset, a random direction and a tag of its own. The reference model judges every answer, as in the other runs.

.. list-table::
   :header-rows: 1

   * - Stream
     - What it drives
     - Checked
   * - Fault stream
     - A page whose upper TCE is valid and whose leaf TCE has neither READ nor WRITE, with read data 20 cycles after the address handshake, for 4,000 cycles. The first request opens a context and the next ones join it while the walk runs. The walk ends with TRANSLATION_FAULT and fills nothing, so the context stays Done and every later request joins it.
     - Every request is answered within 214 cycles of its request handshake.
   * - Invalidation stream, three rounds
     - Page 0x12658 with READ and WRITE, with read data 60 cycles after the address handshake. The first request opens a context and the next 63 join it, which fills the pending buffer. Right after the address handshake of the walk's leaf read (cycle 81 of the stream), the endpoint is invalidated by a write of the same descriptor (TABLE_DATA0 to TABLE_DATA3 written before the stream, then TABLE_CMD 0x300), by INV_CMD 1 or by INV_CMD 4, one per round. The stream goes on until STATUS reads INV_BUSY 0. Between rounds the page is invalidated with INV_CMD 2, so that each round starts with a miss.
     - Every request is answered within 438 cycles, and INV_BUSY reads 0 within 1,084 cycles of the command's B response.

The bounds follow from the Autunite-IOMMU specification (Slot arbitration, Pending buffer, Invalidation). An answer is timed from its request handshake to its response handshake, and it waits for:

* the walk of its page, D reads of R cycles each, with 10 cycles per level for the walk-cache lookup, the read issue and the return of the result,
* 72 answer slots. At most 8 requests are ahead of it in the intake queue, and each of them enters the pending buffer only when an answer frees an entry. In the pending buffer at most 63 other entries are answered before it, and then its own. While lookups wait, an answer gets a P0 slot at least every second cycle, and at least every fourth cycle while the steps of an invalidation rotate with the answers,
* 10 cycles for P0 to P4 and the response handshake.

With S the cycles between answer slots, the bound is D (R + 10) + 72 S + 10. That is 2 (20 + 10) + 72 x 2 + 10 = 214 cycles for the fault stream, and 2 (60 + 10) + 72 x 4 + 10 = 438 cycles for the invalidation stream.

The sweep of an invalidation takes 256 steps, at least one in every fourth cycle, so it ends within 1,024 cycles. The stale context's walk ends within one read (60 cycles) of the command, and its entries, at most 64, are answered within 256 cycles after that, well inside the sweep. 60 cycles are added for the marking, the fills of the page's later contexts (each delays the sweep by one slot), the drain of the last answers through the output buffer and the STATUS polls, which take 10 cycles each. The INV_BUSY bound is therefore 4 x 256 + 60 = 1,084 cycles, counted to the end of the STATUS read that returns INV_BUSY 0. When a poll at the bound still reads 1, the stream goes on to twice the bound, so that the failure shows how long INV_BUSY stays 1.

.. list-table:: Answer-bound step, ``answers`` run with seed 6 (cycles)
   :header-rows: 1

   * - Check
     - Bound
     - RTL of commit 582e7b5
     - RTL of commit ad7a714
   * - Fault stream, longest answer
     - 214
     - 145
     - 4,025, and 61 answers late (requests 4 to 64)
   * - Descriptor write, longest answer
     - 438
     - 366
     - 2,291, and 62 answers late
   * - Descriptor write, INV_BUSY
     - 1,084
     - 980
     - still 1 after 2,170
   * - INV_CMD 1, longest answer
     - 438
     - 367
     - 2,299, and 62 answers late
   * - INV_CMD 1, INV_BUSY
     - 1,084
     - 990
     - still 1 after 2,170
   * - INV_CMD 4, longest answer
     - 438
     - 368
     - 2,288, and 62 answers late
   * - INV_CMD 4, INV_BUSY
     - 1,084
     - 980
     - still 1 after 2,170

On the RTL of commit 582e7b5, which answers in turn, the figures are the same with seeds 26 and 36, because the timing of a stream does not depend on its offsets, directions and tags. The RTL of commit ad7a714 chose the lowest ready entry again in every cycle, granted or not, and fails the step with 11 failures. In the fault stream, requests 4 to 64 were answered only after the stream had stopped. In each invalidation round one of the stale context's requests (request 38, 0 and 1 of the round) waited until the stream stopped, so the stale context was not freed and INV_BUSY stayed 1. In a trial on that RTL, rounds with INV_CMD 1 on page 0x2c1a3 and INV_CMD 4 on page 0x0f4e7 gave answers of at most 554 cycles and INV_BUSY 0 within 770 cycles, because whether an entry is passed over for good depends on the page there. Every round therefore uses page 0x12658.

With the step, the ``answers`` run takes 27,540 cycles instead of 19,153, and 1.03 s instead of 0.73 s. All twelve runs took 14.3 s instead of 13.9 s, each measured once with ``tests/run_bench.sh`` on the RTL of commit 582e7b5 on a machine shared with other jobs.

Figures
-------

The ``workload`` run prints three figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measurement
     - Target
   * - ``hits_per_kcycle``
     - 1000 times the responses of the hit window, divided by the cycles from its first to its last response. The window holds 10,240 requests to pages that were warmed first, at most two to a cache set.
     - at least 1000
   * - ``hit_latency_cycles``
     - Largest number of ``core_clk`` cycles from a window request's handshake to its response handshake. Window responses must also leave in request order.
     - at most 6
   * - ``cycles``
     - Length of the run in ``core_clk`` cycles. Every run prints it.
     -

Four-state check
----------------

``tests/xcheck/run.sh`` (``make xcheck``) resets both domains in Icarus, writes one route and one descriptor, sends 26 requests and one invalidation, and fails if any ready or valid output, ``rsp_status`` or ``scan_out`` is X or Z after its domain's reset has acted, or if a payload is unknown while its valid is high. The macro models drive X on read data after a cycle without a read, so stale macro data that reaches a port shows up here. Icarus cannot read some packed-array selects of the RTL, so the script first elaborates the RTL with Yosys (``read_slang``, ``proc``) into plain Verilog, with the macros and kit cells kept as instances of their simulation models. Flip-flops and logic keep their four-state behaviour, and the multiplexers that Yosys writes are more pessimistic about X than the RTL's ``if`` statements.

The kit's models of the clock-gate and multiplexer cells read their inputs through timing-check nets and keep state in a UDP, which neither Verilator nor a zero-delay run accepts. ``tests/xcheck/kit_cells.sh`` therefore writes a run-time copy of each cell that the RTL instantiates into ``build/tb/``, with the timing removed and the latch UDP replaced by a plain latch. Both scripts use it.

Results
-------

The runs below are from sign-off's bench check (``make signoff-function``) on the testbench of commit ee9be1c and the RTL of release 2.1 (``MISS_CONTEXTS`` 16), each a single Verilator run, with the CPU time that Verilator reports. Nothing else ran on the machine. All twelve together took 18.4 s of CPU time, against sign-off's 40 s, and the ``tables`` run with its 117 descriptor writes takes more than a fifth.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Cycles
     - CPU time (s)
   * - ``workload``
     - pass
     - 23,573
     - 1.5
   * - ``streams``
     - pass
     - 13,746
     - 0.7
   * - ``keys``
     - pass
     - 12,188
     - 0.6
   * - ``overload``
     - pass
     - 24,398
     - 1.3
   * - ``tables``
     - pass
     - 110,614
     - 4.0
   * - ``answers``
     - pass
     - 27,540
     - 1.1
   * - ``invalidate``
     - pass
     - 54,780
     - 3.2
   * - ``resets``
     - pass
     - 39,795
     - 2.2
   * - ``backpressure``
     - pass
     - 16,451
     - 0.7
   * - ``faults``
     - pass
     - 17,906
     - 1.0
   * - ``mixed``
     - pass
     - 15,312
     - 0.9
   * - ``caches``
     - pass
     - 21,683
     - 1.2

The ``workload`` run gives ``hits_per_kcycle`` 1000 and ``hit_latency_cycles`` 5. Every run also passes with two other seeds, made by putting 2 or 3 in front of its seed (``+seed=21`` and ``+seed=31`` for ``workload``).

Sign-off's function checks (design, bench, coverage and mutants, with the default mutant draw) were run on the twelve runs in the same run, which the table gives.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - Line coverage
     - 99.4%
     - 90%
   * - Branch coverage
     - 98.8%
     - 90%
   * - Mutants, all modules
     - 29 of 30 caught
     - 26 of 30
   * - Mutants, control logic
     - 20 of 20 caught
     - 14 of 20
   * - Run time of all runs
     - 18.4 s
     - 40 s

The design description gives ``scan_clk`` a ``period_ns`` of 10.0, because the ``resets`` run applies 10 ns to it, and all 17 items of the bench check passed. The six uncovered branches are three default arms of case statements (``iommu_cfg_port.sv`` line 199, ``iommu_inval.sv`` line 172, ``iommu_miss.sv`` line 163), the waiting arm of the invalidation state machine's MARK_STEP state (``iommu_inval.sv`` line 147), the arm in which an open miss context waits for its walk to start (``iommu_miss.sv`` line 143), and a merge into a context in its first closing cycle, which returns it to Done (``iommu_miss.sv`` line 158).

The test-mode step catches the mutant that holds the select of the core clock multiplexer at 0. The walk rotation step catches an arbiter that serves the lowest context first, but not sign-off's mutant in the same arbiter, which is explained below.

Each new check was seen to fail once on a changed copy of the RTL or of the testbench:

* test mode, with the core multiplexer's ``B2`` pin tied to 0: ``req_ready``, ``rsp_valid``, ``m_axi_arvalid`` and ``m_axi_rready`` stayed 1,
* walk rotation, with the walk-cache arbiter serving the lowest context first,
* refused merge, with the P2 fault code never written: the refused request was answered OK,
* invalid descriptor, with a P2 release that does not remove the pending entry: the merged request was answered twice,
* stale answers (S2), with the drain ignoring the output buffer: INV_BUSY read 0 while the answers waited,
* output buffer fill (S5), with an intake queue of 7: 15 hits were taken,
* answer bound, on the RTL of commit ad7a714 (see Answer bound),
* page invalidation behind requests with address bit 56 set, with the P1 page compare of the ways widened to address bit 56 (``p1_addr[56:20]`` on line 354 of ``iommu_lookup.sv``): in each of the eight rounds the invalidated page was answered with its old real page, with seeds 7, 27 and 37, and the design passes with all three,
* the sweep ends of the refused merge, with the sweep narrowed to 3 and 2 cycles before the handshake, and the distance coverage of the rebase case, through an error in an earlier version of the testbench.

The four-state check passes on the RTL of release 2.0 as it did on that of release 1.1: 1,428 cycles, 26 responses and 11 reads, with every output known after its reset.

Surviving mutants
-----------------

Sign-off's mutant 10 inverts the second term of ``next_above`` for bit 4 alone in the walk-cache arbiter (``u_walk.u_access_arbiter``, ``iommu_round_robin.sv`` line 51). After a grant from the masked half, context 4 then stays in the mask, so it goes ahead of the contexts above the last grant whenever it asks. After a grant from the unmasked half, context 4 is left out of the mask once and is served one grant later. Every context is still served within one pass over the others plus at most one extra grant to context 4, and a context asks for the walk cache at most twice per walk, so context 4 cannot keep the others waiting.

No test at the ports can tell this apart from the design. The Autunite-IOMMU specification says only that the walk engine serves the contexts in turn, without a starting point or an order within a turn, and the mutant still serves them in turn in that sense. The order of walk-cache accesses is also not visible at the ports, because every walk passes the read arbiter and the read queue before its address appears on ``m_axi_ar*``. A delay of one grant to one context shifts a walk by a few cycles, which is well inside the variation of the read latency. The mutant is therefore left standing, and the bars are met without it.

The arbiter carries an assertion that compares each grant with a plain model of the rotation, which keeps the index of the last grant. With the same change made by hand in the RTL of release 1.1, where the arbiter served the walk engine alone, 11 of the 12 bench runs failed on that assertion (in ``u_walk.u_issue_arbiter`` and ``u_walk.u_access_arbiter``), and all 12 passed on the design. This trial was not repeated on the current RTL. Sign-off's mutant check still finds mutant 10 surviving, because it mutates the synthesized netlist, where the assertion and its model are absent. The model is kept out of synthesis (``ifndef SYNTHESIS``), so that the netlist is byte for byte the one synthesized without it. Mutant 10 therefore stays listed here as a weakness of the port-level bench: no test at the ports tells it apart.

Invalidate-all cases (added in release 1.2)
-------------------------------------------

Release 1.2 added steps for invalidate all at the end of ``invalidate`` and ahead of the final traffic of ``resets``, and kept the twelve runs and their seeds. In release 1.2 they lived in a patch of the testbench beside the ECO (commit e041ec2), and from release 2.0 they are part of the testbench itself. The reference model handles invalidate all: once ``STATUS`` reads INV_BUSY 0, every response of every endpoint must use the tables in memory as they were when the command started, or later. ``CONFIG`` must read bit 20 as 1 and bits 31 to 21 as 0 in every run. The sample is 28 cached pages, four for each of seven endpoints, at most two in one cache set.

.. list-table::
   :header-rows: 1

   * - Run
     - Step
     - What it checks
   * - ``invalidate``
     - refused words
     - ``INV_CMD`` words 0x5 (bits 0 and 2), 0x6 (bits 1 and 2), 0x7, 0x8, 0x14, 0x104, 0x8000_0004, 0x0001_0002, 0x81 and 0xFFFF_FFFF, and 0x4 without all four strobes, are each answered SLVERR with STATUS idle afterwards, and all 28 pages still hit with no AXI4 read
   * - ``invalidate``
     - refused while busy
     - during invalidate all, ``INV_CMD`` 1, 2 and 4 and a descriptor write are SLVERR, the descriptor reads back unchanged and INV_BUSY stays 1. ``INV_CMD`` 4 is SLVERR during a page invalidation, an endpoint invalidation and a descriptor write, and the other endpoints' 24 pages still hit with no read
   * - ``invalidate``
     - fetched again
     - after INV_BUSY reads 0, each of the 28 pages, sent alone, reads its leaf TCE exactly once, and the first page of each region (23 of them) reads every level
   * - ``invalidate``
     - walks across the command (12 rounds)
     - a leaf read held until the sweep runs fills nothing. A level-1 read held across the command fills no walk-cache entry, so the next miss in that 2 MiB region reads every level. A walk started just after the command, with the old leaf table in the walk cache, reads every level. Most rounds set ``INV_ENDPOINT`` to an endpoint with no traffic, so a command that ran as an invalidation by endpoint fails
   * - ``invalidate``
     - traffic (4 rounds of 500 requests)
     - misses of six endpoints open, walks in flight, six cached pages and one region moved before the command, judged by the reference model
   * - ``resets``
     - first cycle after each reset
     - ``INV_CMD`` 4 in the first cycle after a core reset is SLVERR, and STATUS then reads READY; in the first cycle after a cfg reset it is OKAY and all 28 pages are fetched again
   * - ``resets``
     - reset in the sweep
     - a core reset 0 to 150 cycles into the sweep leaves INV_BUSY at 0 once READY is 1, and a later endpoint invalidation leaves the other endpoints' pages hitting. A cfg reset 0 to 150 cycles into the sweep lets the command finish, and all 28 pages are fetched again

With these steps the ``invalidate`` run takes 52,314 cycles (25,478 in release 1.1), so its cycle limit is 90,000, and ``resets`` takes 40,046 (26,443). Run on the RTL of release 1.1, this testbench fails every run on the ``CONFIG`` check, and the ``invalidate`` and ``resets`` runs also fail in the new steps ("invalidate all (INV_ENDPOINT 00000099) answered SLVERR", then read counts such as "made 0 reads ... expected 2 as the first of its region").

Each of these changes to a copy of the RTL, made by hand one at a time, failed at least one run: ``match_all`` stuck at 0 or at 1, the OR gate left out of the context marks, of the way clears, of the walk-cache read block or of the walk-cache fill block, the port accepting any word with bit 2 (with and without the RTL's own assertion), and ``CONFIG[20]`` read as 0. Stuck at 1 is caught because an invalidation by endpoint or by page must leave the other endpoints' translations in the translation cache (see Decisions).

Decisions
---------

The documents leave these points open, and the testbench takes them as a user of the block would.

* Register bits that no field uses read 0 (``CONFIG``, ``STATUS``, ``CORE_RESET``, ``INV_CMD``). ``INV_PAGE_HI`` and ``INV_ENDPOINT`` are compared on their fields only, and ``TABLE_CMD`` on bits 9 to 0.
* Every address bit above bit 1 is decoded, so 0x8100 is answered DECERR and does not reach ``STATUS``.
* A write to a read-only register may be answered OKAY or SLVERR but must not change it.
* After a routing-table read, ``TABLE_DATA1`` to ``TABLE_DATA3`` are not compared.
* An access taken at the first cfg edge at which ``core_rst_n`` is low must be answered SLVERR. One taken before the reset edge, or at the last cfg edge of the reset, may be answered OKAY, because the core may have done it before the reset or after it.
* A walk that ends in TRANSLATION_FAULT or BUS_ERROR need not fill the translation cache, so the replacement model uses readable pages only.
* The tree pseudo-LRU is the usual one: a hit or a fill turns the root and the bit of its half away from the way it used, and the victim follows the bits.
* In the invalid-descriptor case, a second request taken before the TABLE_CMD write's B response may carry the old descriptor's translation. The Autunite-IOMMU interface lets a request in flight during a table write see the old entry, so UNROUTED is required only after the B response.
* With ``rsp_ready`` low, exactly 16 hits are taken before ``req_ready`` stays 0. That is the eight output entries, reserved in P0, and the eight intake entries from the Autunite-IOMMU specification.
* With ``test_mode`` at 1 and ``scan_en`` at 0, a reset clocked by ``scan_clk`` clears every ready and valid output, as it does in functional operation. Nothing else is assumed about test mode.
* An invalidation by endpoint or by page removes no translation of another endpoint from the translation cache, because the sweep clears only the ways whose endpoint matches. The walk cache is emptied whole by either, so another endpoint's next miss may read every level again (added in release 1.2, where the check catches a ``match_all`` stuck at 1).
* A leaf TCE read within 10 cycles per context of its request is taken as what serving the contexts in turn guarantees under the load of the rotation step. The documents give no figure.

Not covered
-----------

In test mode only the reset is run, and scan shift is left to the scan checks. The walk cache's choice of way and the walk engine's exact order of service are not specified, so they are judged by their results, their read counts and the rotation bound above. The relative order of answers to one context's waiting requests is free and is not checked. The wait of an answer is bounded in the answer-bound step, and elsewhere only by the watchdog. The fill staging among Done contexts, which also rotates, has no directed step and is judged by its results. A copy of the RTL of commit 582e7b5 with the fill staging taken back to the lowest candidate, as at commit ad7a714, passes all twelve runs. The protocol models' third case, the reuse of a context right after its last answer, has no directed step of its own. ``scan_out`` is not compared, because it carries the scan chains once they are inserted.
