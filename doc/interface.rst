Autunite-IOMMU interface
========================

The block translates the DMA addresses of one PCIe Gen5 x16 stack into real addresses. You send it translation requests on the request port and it answers each one exactly once on the response port. It fetches translation control entries (TCEs) from memory over an AXI4 read manager port, and you set it up over an AXI4-Lite subordinate port. This page gives everything that is visible at the ports and registers. The pipeline, the memories and the floorplan are in the Autunite-IOMMU specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.0 GHz. Every port except AXI4-Lite is sampled and driven on its rising edge.
   * - ``cfg_clk``
     - in
     - AXI4-Lite clock, 500 MHz. It is ``core_clk`` divided by two outside the block, with rising edges aligned.
   * - ``scan_clk``
     - in
     - Scan shift clock, 100 MHz. Used only when ``test_mode`` is 1.
   * - ``core_rst_n``
     - in
     - Synchronous reset of the core domain, active low, sampled on ``core_clk``. Minimum length 4 ``core_clk`` cycles.
   * - ``cfg_rst_n``
     - in
     - Synchronous reset of the AXI4-Lite domain, active low, sampled on ``cfg_clk``. Minimum length 2 ``cfg_clk`` cycles.
   * - ``test_mode``
     - in
     - 1 selects ``scan_clk`` for both domains. Hold it at 0 in functional operation.
   * - ``scan_en``
     - in
     - 1 shifts the scan chains. Hold it at 0 in functional operation.
   * - ``scan_in[15:0]``
     - in
     - Scan chain inputs.
   * - ``scan_out[15:0]``
     - out
     - Scan chain outputs.

The core domain holds the request and response ports, the AXI4 read manager port and every table and setting that translation reads. The AXI4-Lite domain holds the AXI4-Lite port and the identification registers. Both resets are synchronous, so a reset must be asserted across at least one rising edge of its own clock, and the minimum lengths above must be kept.

Reset of the core domain alone
   The request port drops ``req_ready`` at the first ``core_clk`` edge where ``core_rst_n`` is low, and every queued or outstanding request is dropped without a response. ``rsp_valid`` and ``m_axi_arvalid`` fall at that edge, and ``m_axi_rready`` falls with them. Read data of reads issued before the reset must not be returned after it; the AXI4 read manager port shares the core reset with its fabric port, as AXI4 requires. An AXI4-Lite access that was waiting for the core domain is answered SLVERR. Every access to a core-domain register is answered SLVERR while ``core_rst_n`` is low, and a write to ``TABLE_CMD`` or ``INV_CMD`` is answered SLVERR, with no effect, until the post-reset sweep has ended (``STATUS.READY``). When ``core_rst_n`` rises, the block clears all its tables in 256 cycles, and only then raises ``req_ready``. The routing table, the descriptor table and both caches are invalid after every core reset. You must write the tables again. A core reset clears ``TABLE_DATA0`` to ``TABLE_DATA3``, ``INV_PAGE_LO``, ``INV_PAGE_HI`` and ``INV_ENDPOINT`` to 0.

Reset of the AXI4-Lite domain alone
   All AXI4-Lite ready and valid outputs fall at the first ``cfg_clk`` edge where ``cfg_rst_n`` is low. An access in progress is dropped without a response. Translation is not affected: the tables, the caches and a running invalidation stay as they are. A table access or invalidation that the core domain had already started completes, and its answer is lost. One that had not started is dropped. The staging registers (``TABLE_DATA0`` to ``TABLE_DATA3``, ``INV_PAGE_LO``, ``INV_PAGE_HI``, ``INV_ENDPOINT``) are core-domain registers and keep their values.

Both resets together
   The block behaves as after a core reset. The first AXI4-Lite access can be made on the first ``cfg_clk`` edge after ``cfg_rst_n`` is high. The first request is accepted when ``req_ready`` rises, 256 to 260 ``core_clk`` cycles after ``core_rst_n`` rises.

A port never completes a handshake at an edge where the logic behind it is held in reset. The first access after a reset ends may be presented in the first cycle after the reset: it is accepted once the port's ready is high.

Test mode
   In scan shift, ``test_mode`` and ``scan_en`` are 1 and ``scan_clk`` clocks both domains. The 16 chains are listed in the specification. Functional behaviour is not defined in test mode, except that with ``test_mode`` at 1 and ``scan_en`` at 0, ``scan_clk`` clocks both domains, and a reset held low for at least 4 ``scan_clk`` cycles clears every ready and valid output, as in functional operation.

Translation request port
------------------------

A request is transferred at a rising edge of ``core_clk`` where ``req_valid`` and ``req_ready`` are both 1. ``req_ready`` comes from a register and never depends on ``req_valid`` in the same cycle. Once you raise ``req_valid`` you must hold it and the request fields until the transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``req_valid``
     - 1
     - in
     - A request is presented.
   * - ``req_ready``
     - 1
     - out
     - The block can take a request.
   * - ``req_addr``
     - 64
     - in
     - DMA address.
   * - ``req_rid``
     - 16
     - in
     - Requester ID (bus ``[15:8]``, device ``[7:3]``, function ``[2:0]``).
   * - ``req_tag``
     - 8
     - in
     - Tag, returned unchanged with the response.
   * - ``req_len``
     - 12
     - in
     - Length in bytes. 0 means 4096.
   * - ``req_write``
     - 1
     - in
     - 1 for a DMA write, 0 for a DMA read.

Translation response port
-------------------------

A response is transferred at a rising edge of ``core_clk`` where ``rsp_valid`` and ``rsp_ready`` are both 1. ``rsp_valid`` and the response fields come from registers and stay unchanged until the transfer. ``rsp_ready`` may change in any cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``rsp_valid``
     - 1
     - out
     - A response is presented.
   * - ``rsp_ready``
     - 1
     - in
     - The host bridge takes the response.
   * - ``rsp_addr``
     - 52
     - out
     - Real address. 0 when the status is not OK.
   * - ``rsp_tag``
     - 8
     - out
     - Tag of the request.
   * - ``rsp_status``
     - 3
     - out
     - Outcome, as in the table below.

.. list-table:: Response status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - The access is allowed, and ``rsp_addr`` is the real address of ``req_addr``.
   * - 1
     - TRANSLATION_FAULT
     - A TCE on the walk has neither read nor write permission.
   * - 2
     - PERMISSION_FAULT
     - The leaf TCE does not allow the direction of the request.
   * - 3
     - ACCESS_FAULT
     - The requester ID fails the endpoint's access key.
   * - 4
     - RANGE_FAULT
     - The request crosses its 4 KiB page, the address lies above the TCE table's range, or ``req_addr[63:56]`` is not zero and the address is outside the bypass window.
   * - 5
     - UNROUTED
     - The routing entry of the bus or the endpoint's descriptor is not valid.
   * - 6
     - BUS_ERROR
     - A TCE read returned SLVERR or DECERR.
   * - 7
     - (reserved)
     - Never returned.

Outcome of a request
--------------------

The outcome is decided by the first rule that applies, in this order:

1. The routing entry of ``req_rid[15:8]`` is not valid: UNROUTED.
2. The descriptor of the routing entry's endpoint is not valid, or its depth is not 1 to 5: UNROUTED.
3. ``req_rid`` differs from ``KEY_RID`` in a bit where ``KEY_MASK`` is 0: ACCESS_FAULT.
4. ``req_addr[11:0] + len`` is greater than 4096 (``len`` of 0 counts as 4096): RANGE_FAULT.
5. The bypass window is enabled and ``req_addr[63:40] - BYPASS_BASE`` (unsigned, 24 bits) is less than ``BYPASS_SIZE``: OK, with ``rsp_addr = (req_addr - {BYPASS_BASE, 40'h0})[51:0]``. Both directions are allowed.
6. ``req_addr[63:56]`` is not zero: RANGE_FAULT.
7. The page ``req_addr[55:12]`` shifted right by 9 times the depth is not zero: RANGE_FAULT.
8. The TCE walk below returns an error: TRANSLATION_FAULT or BUS_ERROR.
9. The leaf TCE lacks the read permission (for ``req_write`` 0) or the write permission (for 1): PERMISSION_FAULT.
10. Otherwise OK, with ``rsp_addr = {TCE[51:12], req_addr[11:0]}``.

Rules 1, 2 and 5 to 8 depend only on the bus, the endpoint and the page, and rules 3, 4 and 9 only on the request itself. A cached translation is the result of rules 8 to 10 for one endpoint and page. A walk that ends with TRANSLATION_FAULT or BUS_ERROR fills nothing. A request to the page that arrives while the requests that waited for that walk are still being answered gets the same result, and after that the next request to the page walks again. A cached translation never replaces rules 1 to 7, which are evaluated again from the current tables for every request.

The walk reads the TCE tables in memory. The descriptor gives the root table's real page number (``TCE_BASE``) and the depth D, 1 to 5 levels of 512 TCEs of 8 bytes (one 4 KiB page per table). Level D-1 is the root and level 0 is the leaf. The TCE at level L is at byte address ``table + 8 * page[9L+8:9L]`` in little-endian order.

.. list-table:: TCE (64 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - READ
     - Read permission. At an upper level, READ or WRITE set means the entry is valid.
   * - 1
     - WRITE
     - Write permission.
   * - 11:2
     - (ignored)
     -
   * - 51:12
     - RPN
     - Real page number: of the next table at an upper level, of the page at the leaf.
   * - 63:52
     - (ignored)
     -

A TCE with neither READ nor WRITE, at any level, ends the walk with TRANSLATION_FAULT. Every TCE table of one endpoint below its root must lie within 512 GiB above ``TCE_BASE``, because the walk cache stores the leaf table as a 27-bit offset from the base. A walk that finds a leaf table outside that range still completes, and its leaf table is not cached.

Ordering and shared resources
-----------------------------

Responses can leave in any order. Two requests that hit the translation cache leave in the order they arrived. A request that misses leaves after its walk, behind later hits. A request to a page whose walk has ended but whose cache fill is not yet written is answered as a miss, and can leave after later hits. ``rsp_tag`` is the only link between a request and its response, and the block never compares tags. If two requests with one tag are outstanding, both are answered, in either order, and you cannot tell the answers apart.

The cases below are where requests can meet on one address or resource. In each, the outcome is fixed, or the text says that the order is free.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests to one endpoint and page, both missing
     - One walk and one cache fill are made. Both get the same translation. Their response order is free. This holds for requests in consecutive cycles.
   * - A translated request and a bypass or out-of-range request with the same ``req_addr[55:12]``
     - They never share a walk or a result. A request with ``req_addr[63:56]`` not zero is decided by rules 5 and 6 alone.
   * - Requests from two buses routed to one endpoint, one routing entry invalid
     - The request from the invalid bus is UNROUTED and shares nothing with the other.
   * - A request that fails its access key or length check and misses
     - It is answered once, with ACCESS_FAULT or RANGE_FAULT, after the walk of its page if it joined one, or at once.
   * - A lookup and a cache fill of one set
     - The lookup sees the set entirely before or entirely after the fill. Both give the same translation.
   * - More missing pages than miss contexts or pending entries
     - Requests wait in the intake queue and are retried. None is lost or refused. ``req_ready`` falls while the queue is full.
   * - A table write and requests
     - A routing or descriptor write takes effect for every request whose request handshake is after the write's AXI4-Lite B response. A request in flight during the write may get the old or the new result.
   * - A descriptor write and open walks of its endpoint
     - A descriptor write starts an invalidation by endpoint (below). No translation made from the old descriptor is returned for a request transferred after ``STATUS.INV_BUSY`` has been read as 0.
   * - An invalidation and lookups, walks and merges
     - Once ``STATUS.INV_BUSY`` reads 0, every response that carries a translation made before the invalidation has completed its handshake, no cache holds one, and no walk in progress will fill one. A request transferred after that uses the tables in memory as they were when the invalidation was started, or later.
   * - Invalidate all and lookups, walks and merges (added in release 1.2)
     - As for an invalidation, for every endpoint at once. Until INV_BUSY reads 0, a request may still get a translation from before the command, for example from a set that the sweep has not reached yet. A request that misses after the B response never shares a walk that started before the command, and its walk reads every level from memory, because no walk reads or fills the walk cache until INV_BUSY clears.
   * - A walk that ends during the sweep of invalidate all (added in release 1.2)
     - A walk that was in progress when the command started fills nothing, so the next request to its page walks again. The requests that waited for it are answered, possibly with the translation from before the command, before INV_BUSY clears. A walk that started later fills the cache. If the sweep has not yet passed that set, the sweep removes the new translation again, and the next request to the page walks once more.
   * - A second invalidation or a descriptor write while ``STATUS.INV_BUSY`` is 1
     - Refused with SLVERR, with no effect. This holds for every kind of invalidation, invalidate all included (added in release 1.2). Routing writes and table reads are served.
   * - A descriptor write after invalidate all (added in release 1.2)
     - Its invalidation is an invalidation by endpoint of the written endpoint, as in release 1.1. Translations of other endpoints stay in the translation cache.
   * - Responses while ``rsp_ready`` is low
     - The block keeps up to 8 responses. Lookups and answers wait for a free response entry, so none is lost. Requests are still accepted into the intake queue until it is full.
   * - Either reset and traffic
     - As in Clocks and resets above.
   * - Either reset and invalidate all (added in release 1.2)
     - A core reset drops it, INV_BUSY reads 0 after the reset, and the tables and caches are invalid in any case. A reset of the AXI4-Lite domain alone lets a started invalidate all run to its end, and its B response is lost, as for the other invalidations.

AXI4 read manager port
----------------------

The block reads TCEs through this port. Every read is one beat of 32 bytes: ``ARLEN`` 0, ``ARSIZE`` 5 and ``ARBURST`` INCR, at an address aligned to 32 bytes, and the TCE is the 64-bit lane ``araddr[4:3]`` of the TCE's own address. ``ARID`` is the number of the miss context that made the read, so up to ``MISS_CONTEXTS`` reads, at most one for each ID, are outstanding. Read data may return in any order. A response of SLVERR or DECERR ends that walk with BUS_ERROR. EXOKAY is taken as OKAY. ``m_axi_rready`` is 1 whenever the core domain is out of reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Value or description
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - 1, 1
     - out, in
     - Address handshake. ``arvalid`` and the address fields are registered and held until ``arready``.
   * - ``m_axi_arid``
     - 5
     - out
     - Miss context number.
   * - ``m_axi_araddr``
     - 52
     - out
     - Real address, 32-byte aligned.
   * - ``m_axi_arlen``
     - 8
     - out
     - 0
   * - ``m_axi_arsize``
     - 3
     - out
     - 5 (32 bytes)
   * - ``m_axi_arburst``
     - 2
     - out
     - 1 (INCR)
   * - ``m_axi_arlock``
     - 1
     - out
     - 0
   * - ``m_axi_arcache``
     - 4
     - out
     - 4'b0011 (normal, non-cacheable, bufferable)
   * - ``m_axi_arprot``
     - 3
     - out
     - 3'b010 (data, non-secure, unprivileged)
   * - ``m_axi_arqos``
     - 4
     - out
     - 0
   * - ``m_axi_arregion``
     - 4
     - out
     - 0
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - 1, 1
     - in, out
     - Data handshake. ``rready`` is registered.
   * - ``m_axi_rid``
     - 5
     - in
     - ID of the read.
   * - ``m_axi_rdata``
     - 256
     - in
     - Read data.
   * - ``m_axi_rresp``
     - 2
     - in
     - Read response.
   * - ``m_axi_rlast``
     - 1
     - in
     - Must be 1. It is not checked.

AXI4-Lite subordinate port
--------------------------

The port is clocked by ``cfg_clk``. It has the five AXI4-Lite channels with the prefix ``s_axil_``: ``awvalid``, ``awready``, ``awaddr[15:0]``, ``awprot[2:0]``; ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``; ``bvalid``, ``bready``, ``bresp[1:0]``; ``arvalid``, ``arready``, ``araddr[15:0]``, ``arprot[2:0]``; and ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``. Every ready and valid output is registered. The port handles one access at a time: a write needs both its address and its data, and reads and writes are served in turn. ``awprot`` and ``arprot`` are ignored, and address bits ``[1:0]`` are ignored.

An access to a core-domain register is passed to the core domain and answered when the core domain has done it. An address that no register decodes is answered DECERR. Write strobes apply byte by byte to the plain registers. A write to ``TABLE_CMD`` or ``INV_CMD`` takes effect only with all four strobes set, and is otherwise answered SLVERR with no effect. A write to a read-only register is answered OKAY and has no effect.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Access
     - Description
   * - 0x000
     - ``ID``
     - cfg
     - RO
     - 0x494F_4D55.
   * - 0x004
     - ``CONFIG``
     - cfg
     - RO
     - ``[5:0]`` MISS_CONTEXTS, ``[14:8]`` pending entries (64), ``[19:16]`` output buffer entries (8), ``[20]`` invalidate all is implemented (1, added in release 1.2).
   * - 0x008
     - ``CORE_RESET``
     - cfg
     - RO
     - ``[0]`` is 1 while ``core_rst_n`` is sampled low.
   * - 0x100
     - ``STATUS``
     - core
     - RO
     - ``[0]`` READY: the post-reset sweep has ended. ``[1]`` INV_BUSY: an invalidation or a descriptor write's invalidation is in progress.
   * - 0x104
     - ``TABLE_CMD``
     - core
     - RW
     - ``[7:0]`` index, ``[8]`` table (0 routing, 1 descriptor), ``[9]`` write. A write starts the table access. The B response is sent when the access is done. A read access loads the entry into ``TABLE_DATA0`` to ``TABLE_DATA3``. A descriptor write while INV_BUSY is 1 is answered SLVERR. Bits ``[31:10]`` are ignored. A read returns bits ``[9:0]`` of the last command that started, and 0 above. A routing read clears ``TABLE_DATA1`` to ``TABLE_DATA3``.
   * - 0x110 to 0x11C
     - ``TABLE_DATA0`` to ``TABLE_DATA3``
     - core
     - RW
     - Entry bits ``[31:0]`` to ``[127:96]``. A routing entry uses ``TABLE_DATA0`` alone.
   * - 0x120
     - ``INV_PAGE_LO``
     - core
     - RW
     - Page ``[31:0]`` (DMA address ``[43:12]``).
   * - 0x124
     - ``INV_PAGE_HI``
     - core
     - RW
     - ``[11:0]``: page ``[43:32]``. Other bits read 0.
   * - 0x128
     - ``INV_ENDPOINT``
     - core
     - RW
     - ``[7:0]``: endpoint. Other bits read 0.
   * - 0x12C
     - ``INV_CMD``
     - core
     - WO
     - ``[0]`` invalidate the endpoint, ``[1]`` invalidate one page of the endpoint, ``[2]`` invalidate all (added in release 1.2). The word written must be 1, 2 or 4, or the write is answered SLVERR with no effect. The B response is sent when the invalidation has started. Reads return 0.

.. list-table:: Routing entry (32 bits, one per bus)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - VALID
     - The bus is routed.
   * - 8:1
     - ENDPOINT
     - Partitionable endpoint of the bus.
   * - 31:9
     - (stored)
     - Stored and read back, not used.

.. list-table:: Descriptor (128 bits, one per endpoint)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - VALID
     - The endpoint is set up.
   * - 3:1
     - DEPTH
     - Number of TCE table levels, 1 to 5. Other values make the descriptor invalid.
   * - 43:4
     - TCE_BASE
     - Real page number of the root TCE table.
   * - 59:44
     - KEY_RID
     - Access key: requester ID.
   * - 75:60
     - KEY_MASK
     - Access key: 1 in a bit that is not compared.
   * - 76
     - BYPASS_ENABLE
     - The bypass window is in use.
   * - 100:77
     - BYPASS_BASE
     - DMA address ``[63:40]`` of the window's start (1 TiB units).
   * - 112:101
     - BYPASS_SIZE
     - Window size in TiB. 0 gives an empty window.
   * - 127:113
     - (stored)
     - Stored and read back, not used.

Table access
   Write the entry into ``TABLE_DATA0`` to ``TABLE_DATA3``, then write ``TABLE_CMD`` with the write bit set. To read an entry, write ``TABLE_CMD`` with the write bit clear, wait for the B response, and read ``TABLE_DATA0`` to ``TABLE_DATA3``.

Invalidation
   Write ``INV_ENDPOINT`` and, for a page, ``INV_PAGE_LO`` and ``INV_PAGE_HI``, then write ``INV_CMD``. Poll ``STATUS`` until INV_BUSY reads 0. Invalidation by page removes the page's translation and the cached upper levels of its 2 MiB region (page ``[43:9]``). Invalidation by endpoint removes all of the endpoint's translations and cached upper levels. Either one can remove cached upper levels of other regions and endpoints too, which are then fetched again on their next use, but never a translation of another endpoint. A descriptor write is followed by an invalidation by endpoint of its endpoint, which sets INV_BUSY in the same way. Translation goes on during an invalidation.

Invalidate all (added in release 1.2)
   Write 4 to ``INV_CMD`` and poll ``STATUS`` until INV_BUSY reads 0. Every translation and every cached upper level of every endpoint is removed. ``INV_ENDPOINT``, ``INV_PAGE_LO`` and ``INV_PAGE_HI`` are not used and keep their values. It takes 256 invalidation steps, as an invalidation by endpoint does, and INV_BUSY follows the same rule. Release 1.1 reads ``CONFIG[20]`` as 0 and answers a write of 4 to ``INV_CMD`` with SLVERR, so software that must run on both releases reads ``CONFIG`` first and otherwise invalidates each endpoint in turn.

Performance
-----------

The block accepts one request and returns one response in every cycle while requests hit the translation cache and ``rsp_ready`` is 1. A hit transferred on cycle 0 is presented on the response port on cycle 5, and the limit is 6. Each cache fill, each answer to a request that waited for a walk, each table access and each invalidation step takes the place of one hit. An invalidation by page takes the place of two hits, one for marking its region's contexts and one for clearing the page.
