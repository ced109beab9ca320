Autunite-IOMMU verification
===========================

The testbench ``iommu_tb`` drives the block only at its ports, the way a host bridge, an AXI4 fabric and configuration software would, and judges every value it sees against a reference model written from the Autunite-IOMMU interface and the Autunite-IOMMU specification. It never looks inside ``dut`` and never overrides ``MISS_CONTEXTS``. It reads the number of contexts from ``CONFIG`` and sizes its tests from it.

Running it
----------

``make bench`` runs ``tests/run_bench.sh``, which builds the testbench once with Verilator and runs every line of ``tests/cases/bench_runs.txt`` from the project root, with ``+period_ns=1`` added last as sign-off adds it. You can name tests to run only those (``tests/run_bench.sh resets caches``). Logs are written to ``build/tb/logs/``. A run passes when its last line is ``BENCH PASS``. Every failed check prints a line that starts with ``BENCH FAIL``, and the run ends with ``BENCH FAIL`` when any check failed. A run stops early after 40 failures or when it exceeds its cycle limit.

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
     - AXI4 read subordinate with random latency and ``arready``, out-of-order data across IDs, EXOKAY and injected SLVERR or DECERR, and the read-address checks.
   * - Testbench top
     - ``tb/iommu_tb.sv``
     - Clocks and resets, request driver, response sink, scoreboard, AXI4-Lite manager, the environment of endpoints and tables, and the runs.
   * - Four-state check
     - ``tests/xcheck/``
     - Icarus run of the RTL from an unknown state (see below).

Both clocks come from ``+period_ns``. ``cfg_clk`` is ``core_clk`` divided by two with its rising edges on ``core_clk`` rising edges. ``scan_clk`` stays at 0, and ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0. The testbench samples every port at the falling edge of ``core_clk``, which shows exactly what the next rising edge will see, and changes its inputs a quarter period after the rising edge. No input changes at a clock edge, so the same testbench runs on netlists without delays. Nothing is judged before the first edge at which a domain's reset is low, because gate-level runs start from random states.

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
     - OKAY, SLVERR or DECERR as the register table gives, with ``bready`` and ``rready`` held high or random. Read data of every register, byte strobes, TABLE_CMD and INV_CMD refused without all four strobes, INV_CMD refused without exactly one bit, refused before ``STATUS.READY`` and while INV_BUSY is 1. ``bvalid`` and ``rvalid`` only for a taken access, and held with their fields until ready. Every ready and valid output is 0 after a cfg reset edge.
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
     - An allowed and a refused function of one bus on one page, hitting and missing, in consecutive cycles and while a walk is open. Each request is answered once, and the page is walked once. The key mask is then changed in traffic.
     - R2, S6
   * - ``overload``
     - More missing pages than contexts with the read data held back, then three rounds of more waiting requests than pending entries, with random key and length faults, then slow random misses. Every context has a read outstanding on its own ID, ``req_ready`` falls, and nothing is lost.
     - R3
   * - ``tables``
     - Register map, strobes and refused commands, then routing and descriptor writes and reads among hits at full rate. Descriptors are rewritten in traffic with a new key, a new bypass window, a new table base (a copy with new real pages) and as invalid.
     - R4, R7, S3, R9
   * - ``answers``
     - Hits at full rate with a miss every tenth request, each with two more requests that merge. Each request must be answered within 500 cycles of ``rsp_ready``.
     - R5
   * - ``invalidate``
     - Invalidations by page and by endpoint with ``rsp_ready`` low and older hits waiting, refused second commands, invalidations that must end within 1,500 cycles while hits go on at full rate, INV_BUSY at once after an endpoint invalidation, tables repointed during walks and a descriptor rebased during walks. Then 30 page invalidations of pages whose walk has just started, among back-to-back misses of the same endpoint, where every other missed page must be walked once. Last, invalidations in mixed traffic.
     - R6, S2, R9
   * - ``resets``
     - Both resets at minimum length from the start, each reset alone and both together in mid-traffic, the first request and register access right after each reset, core-domain registers while the core is in reset, and a core reset and a cfg reset in each cycle around a register transfer. After a core reset every set is looked up once with endpoint 0.
     - R8
   * - ``backpressure``
     - Hits every cycle with ``rsp_ready`` toggling, random, and low for long stretches, with some misses. The intake queue fills.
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

Each run takes its own seed (``+seed``), which drives the traffic, the latencies and the memory layout. The findings R10 and R12 are covered by sign-off and the flow, not by the testbench.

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

The runs below are from ``tests/run_bench.sh`` on the RTL as it stands (``MISS_CONTEXTS`` 16), each a single Verilator run. All twelve together take about 6 seconds.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Cycles
     - Time (s)
   * - ``workload``
     - pass
     - 23,711
     - 0.6
   * - ``streams``
     - pass
     - 13,746
     - 0.3
   * - ``keys``
     - pass
     - 9,328
     - 0.2
   * - ``overload``
     - pass
     - 23,556
     - 0.8
   * - ``tables``
     - pass
     - 22,913
     - 0.7
   * - ``answers``
     - pass
     - 19,325
     - 0.5
   * - ``invalidate``
     - pass
     - 23,434
     - 0.5
   * - ``resets``
     - pass
     - 23,338
     - 0.4
   * - ``backpressure``
     - pass
     - 16,112
     - 0.3
   * - ``faults``
     - pass
     - 17,859
     - 0.4
   * - ``mixed``
     - pass
     - 15,853
     - 0.3
   * - ``caches``
     - pass
     - 21,673
     - 0.4

The ``workload`` run gives ``hits_per_kcycle`` 1000 and ``hit_latency_cycles`` 5. Every run also passes with the simulator's registers and memories started at random values (two seeds), and with five other testbench seeds each.

Sign-off's function checks (bench, coverage and mutants, with the default mutant draw) were run on the twelve runs of ``tests/cases/bench_runs.txt``.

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
     - 28 of 30 caught
     - 26 of 30
   * - Mutants, control logic
     - 20 of 20 caught
     - 14 of 20
   * - Run time of all runs
     - 10.2 s
     - 40 s

The two surviving mutants change only the order in which the walk engine serves its contexts, which the documents leave free, and the select of the clock multiplexer in test mode, which no functional run uses. The six uncovered branches are default arms of case statements, two waiting arms of the invalidation and context state machines, and a merge into a context in its last closing cycle.

The four-state check fails on this RTL: ``rsp_status`` is X from reset until the first response is presented, because the output register behind it has no reset. Every other output is known from the first cycle after its reset.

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

Not covered
-----------

Test mode is not run, so a fault that shows only when ``test_mode`` selects ``scan_clk`` is not found by these runs. The walk cache's choice of way and the walk engine's order of service are not specified, so they are judged only by their results and read counts. The relative order of answers to one context's waiting requests is free and is not checked. ``scan_out`` is not compared, because it carries the scan chains once they are inserted.
