Autunite-IOMMU integration notes
================================

Autunite-IOMMU (``iommu``) is a hard block of the host bridge, one for each PCIe Gen5 x16 stack, and the processor carries eight copies. It is built on ASAP7 with the reduced M1 to M7 stack and runs at 1.0 GHz. This page gives what you need to place, feed, clock, reset and test it. The ports and their protocols are in the Autunite-IOMMU interface, and the timing constraints in Autunite-IOMMU constraints.

The layout handed over is that of release 2.1, built in run 029 of the runs table. Every layout since release 1.0 (run 016) keeps the outline, the pins, the supply straps and the bumps given here. The clock figures are those of run 029. The tables of IR drop, scan chains and power give the figures of run 016, as their captions say. Figures that rest on the typical-only SRAM timing views or on the estimated macro power are marked as estimates.

Outline
-------

Coordinates are in um from the block's origin, which is the lower-left corner of the die, with the block unrotated (R0).

.. list-table:: Outline, run 016
   :header-rows: 1

   * - Box
     - Lower left (um)
     - Upper right (um)
     - Size
   * - Die
     - 0.000, 0.000
     - 216.864, 144.720
     - 216.864 x 144.720 um, 31,385 um2
   * - Core
     - 2.160, 2.160
     - 214.704, 142.560
     - 212.544 x 140.400 um, 29,841 um2

The block uses every routing layer of the product, M1 to M7, for its signals and its power grid, so no chip wiring can cross it and you must route around it. It has no shape on V7, M8, V8 or M9. Every wire and pin of the block lies inside the die.

The eight SRAM macros stand in one row along the north edge of the core. A 1 um ring around each macro is kept free of cells inside the block, and nothing of it reaches outside the die. The specification sets no keep-out outside the die. You must keep chip cells and wires out of the die box, and leave room beside the north and south edges for the M5 wires that reach the pins. The east and west edges have no pins.

Pins
----

Every signal pin is on M5, 0.024 um wide and 0.096 um deep, with its outer edge on the die boundary and its centre on an M5 track (x = 0.012 + 0.048 n um). South pins span y = 0.000 to 0.096 um, north pins y = 144.624 to 144.720 um.

The pin order file is the reference for the order of the pins. ``make views`` hands it over as ``iommu_pins.txt``, built from ``flow/iommu_pins.txt``, which the floorplan reads to place the pins. Each line gives the edge, the group and the port, west to east, with bit 0 of each bus first. The groups are summarised below.

.. list-table:: Pin groups, west to east, run 016
   :header-rows: 1

   * - Edge
     - Group
     - Pins
     - Pin centres, x (um)
     - Ports
   * - south
     - ``request``
     - 103
     - 2.172 to 43.788
     - ``req_*``
   * - south
     - ``response``
     - 65
     - 44.172 to 70.284
     - ``rsp_*``
   * - south
     - ``axi_read_address``
     - 88
     - 70.716 to 106.188
     - ``m_axi_ar*``
   * - south
     - ``axi_read_data``
     - 266
     - 106.620 to 214.716
     - ``m_axi_r*``
   * - north
     - ``axi_lite``
     - 120
     - 85.212 to 108.060
     - ``s_axil_*``
   * - north
     - ``clock``
     - 3
     - 108.252 to 108.636
     - ``core_clk``, ``cfg_clk``, ``scan_clk``
   * - north
     - ``reset``
     - 2
     - 108.828 to 109.020
     - ``core_rst_n``, ``cfg_rst_n``
   * - north
     - ``test``
     - 34
     - 109.212 to 115.548
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``

The 522 south pins are spread over the whole edge at a mean pitch of 0.408 um (212.544 um over 521 steps). Because each pin is moved to its nearest M5 track, the steps alternate between 0.384 and 0.432 um. The 159 north pins are 0.192 um apart, with the three clock pins at the middle of the edge (x = 108.432 um).

Supply pins and bumps
---------------------

The VDD and VSS pins are the M7 straps of the power grid. They run north to south over the whole core, and the two rails alternate 2.5 um apart. Over the walk cache in the north-east corner seven more VSS straps lie midway between them, to carry the walk cache's ground current to the bump row. The layers below them are described in the specification (Power grid).

.. list-table:: M7 supply straps, run 016
   :header-rows: 1

   * - Rail
     - Straps
     - Centres, x (um)
     - Pitch (um)
     - Width (um)
     - Extent, y (um)
   * - VSS
     - 43
     - 3.160 + 5.0 n, n = 0 to 42
     - 5.0
     - 0.544
     - 2.151 to 142.569
   * - VSS, over the walk cache
     - 7
     - 186.910 + 2.5 n, n = 0 to 6
     - 2.5
     - 0.544
     - 2.151 to 142.569
   * - VDD
     - 42
     - 5.660 + 5.0 n, n = 0 to 41
     - 5.0
     - 0.544
     - 2.151 to 142.569

The static drop was signed off with the chip's bumps on the lattice below, which gives each rail a bump every 50 um in x and in y. Each bump is a 16 um pad on M7. It covers three straps of its rail, and sign-off feeds the rail at one point on each of them, at the bump's y. The bump script (``flow/backend_bumps.tcl``) lays the bumps out as follows:

- Columns lie at x = 108.432 + 25 i and rows at y = 72.360 + 25 (j + 0.5), where the whole pad stays on the die (i = -4 to 4, j = -3 to 2).
- A bump is placed wherever i + j is even, VDD in the rows of even j and VSS in the rows of odd j.
- Each bump is moved in x to the centre of the nearest strap of its own rail whose pad stays on the die.

.. list-table:: Bump centres, run 016
   :header-rows: 1

   * - Rail
     - y (um)
     - x (um)
   * - VSS
     - 9.860, 59.860, 109.860
     - 33.160, 83.160, 133.160, 183.160
   * - VDD
     - 34.860, 84.860, 134.860
     - 10.660, 60.660, 110.660, 160.660, 205.660

This gives 15 VDD bumps with 45 source points and 12 VSS bumps with 42 source points, each point at x - 5, x and x + 5 um on the bump's row, and for the three VSS bumps at x = 183.160 um also at 186.910 and 189.410 um, where the pad covers two of the walk-cache straps. The east column of VDD bumps is at 205.660 um, 45 um from its neighbour, because a pad on the strap at 210.660 um would overhang the east edge (210.660 + 8 = 218.660 um, beyond 216.864 um). The specification leaves the bump pitch and pad size for chip integration to confirm. You can keep this lattice, or run the drop again with your own bumps in the ``[power]`` sources of ``signoff/iommu.toml``. The bump script prints that table for any routed database (``FLOW_BUMP_DB``).

.. list-table:: Static IR drop, workload power, typical corner, run 016
   :header-rows: 1

   * - Rail
     - Drop
     - Limit
   * - VDD
     - 2.29% (16.0 mV), estimate
     - 3%
   * - VSS
     - 2.38% (16.7 mV), estimate
     - 3%

The worst VSS drop is at the walk-cache macro ``u_walk.u_cache.u_walk_way0.u_macro`` in the north-east corner, at (194.344, 131.376) um, and the worst VDD drop at a buffer at (88.641, 57.510) um. Both figures rest on the estimated macro power of the specification: 4 mW for each 256x128 macro (four cache ways and the descriptor table), 1.5 mW for each 128x64 walk-cache way and 1.2 mW for the 256x32 routing table, which is 24.2 mW for the eight macros. They are therefore estimates.

The limit of 3% per rail was applied to the block alone, fed at ideal bumps. In a hierarchy the drops of the levels add, so if your package, bumps and chip grid drop voltage of their own, 3% is the block's share of the chip's limit and the chip keeps the rest.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period (ps)
     - Mode
   * - ``core_clk``
     - 1.0 GHz
     - 1000
     - func
   * - ``cfg_clk``
     - 500 MHz
     - 2000
     - func
   * - ``scan_clk``
     - 100 MHz
     - 10000
     - shift

``core_clk`` and ``cfg_clk`` must come from one source. You make ``cfg_clk`` by dividing ``core_clk`` by two outside the block, with their rising edges aligned at the block's pins. The block times every path between the two domains as an ordinary synchronous path and has no synchronizer between them. The Liberty models hold only the paths that start or end at a port, so chip timing with them does not see a skew between the two clock pins. Any such skew is taken from the margin of the block's own paths between the domains, and must stay within the figures under Pin skew below. Inside the block, two clock multiplexers pass ``scan_clk`` to both trees when ``test_mode`` is 1.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay runs from the clock pin to each flip-flop's clock pin in func mode, taken midway between the early and late arrival, with the constraints' ``BUFx2`` driver on the clock pin and derates included. The clock-gate cells and the macros are left out. ``make views`` measures it in each corner's session and writes it to the notes of the views (``views/README.txt``). The figures below are those of run 029.

.. list-table:: Insertion delay, run 029
   :header-rows: 1

   * - Clock
     - Corner
     - Flip-flops
     - Minimum / mean / maximum (ps)
   * - ``core_clk``
     - slow
     - 10,484
     - 256.8 / 292.3 / 318.1
   * - ``core_clk``
     - typical
     - 10,484
     - 196.2 / 224.7 / 245.1
   * - ``core_clk``
     - fast
     - 10,484
     - 165.0 / 189.6 / 207.5
   * - ``cfg_clk``
     - slow
     - 103
     - 296.4 / 303.2 / 307.7
   * - ``cfg_clk``
     - typical
     - 103
     - 227.6 / 233.0 / 237.7
   * - ``cfg_clk``
     - fast
     - 103
     - 190.2 / 194.8 / 199.9

Balance the chip's clock against the mean insertion delay of each corner. The ``cfg_clk`` tree is delayed at its root to meet the ``core_clk`` tree. Its mean is 10.9, 8.3 and 5.1 ps later than that of ``core_clk`` at the slow, typical and fast corners. The spread of ``core_clk`` includes the registers that the clock stage clocks late on purpose (specification, Clocks and modes).

Pin skew
~~~~~~~~

The paths between the two domains (the configuration handshake, the table and invalidation command registers and the read data they return) are timed inside the block from rising edges that coincide at the two clock pins. A skew between the pins is therefore taken from their slack. A ``cfg_clk`` edge that reaches its pin later than the ``core_clk`` edge takes from the hold slack of the paths from ``core_clk`` to ``cfg_clk`` and from the setup slack of the paths from ``cfg_clk`` to ``core_clk``. An earlier one takes from the other two. ``make views`` measures the worst slack of the register paths in each direction at each corner, with the block's derates and uncertainty, and writes it to the views' notes. Keep the skew between the two pins within these figures (run 029):

.. list-table:: Slack between the domains and allowed pin skew, run 029 (ps)
   :header-rows: 1

   * - Corner
     - ``core_clk`` to ``cfg_clk``, setup / hold
     - ``cfg_clk`` to ``core_clk``, setup / hold
     - ``cfg_clk`` later by at most
     - ``cfg_clk`` earlier by at most
   * - slow
     - 598.7 / 27.7
     - 347.7 / 89.7
     - 27.7
     - 89.7
   * - typical
     - 708.5 / 17.1
     - 522.3 / 56.8
     - 17.1
     - 56.8
   * - fast
     - 767.9 / 6.9
     - 623.2 / 33.9
     - 6.9
     - 33.9

The hold paths that bind run from ``u_cfg.u_core.response_data`` to ``u_cfg.u_port.s_axil_rdata`` (``cfg_clk`` later) and from ``u_cfg.u_port.request_data`` to the staging registers of ``u_cfg.u_core`` (``cfg_clk`` earlier). At the fast corner a ``cfg_clk`` edge may thus arrive at most 6.9 ps after the ``core_clk`` edge.

The port budgets count from the mean clock arrival at the block's registers, not from the clock pin. After the clock tree is built, the constraints name the register whose clock arrives nearest the mean as the reference pin of every input and output delay. A ``core_clk`` budget at the slow corner therefore starts about 292.3 ps after the edge at the ``core_clk`` pin (run 029). Sign-off's clock check holds the 1,254 registers at the ``core_clk`` ports within 50 ps of that mean (port skew), and the README gives the figure of the release.

Port budgets
------------

The budgets below are the specification's, as the constraints set them. Each is the time used outside the block, as the maximum input or output delay from the reference above. The time left inside is the period less the budget and the 25 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget (ps)
     - Left inside (ps)
   * - Translation request and response
     - ``req_*``, ``rsp_*``
     - ``core_clk``
     - 400
     - 575
   * - AXI4 read manager
     - ``m_axi_*``
     - ``core_clk``
     - 450
     - 525
   * - AXI4-Lite and its reset
     - ``s_axil_*``, ``cfg_rst_n``
     - ``cfg_clk``
     - 1000
     - 975
   * - Core reset, test and scan (func mode)
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[*]``, ``scan_out[*]``
     - ``core_clk``
     - 400
     - 575
   * - Every port but ``core_clk`` and ``cfg_clk`` (shift mode)
     - all
     - ``scan_clk``
     - 2000
     - 7975

The minimum input and output delay is 0 ps on every port. The hold uncertainty is 8 ps. The constraints drive every input with ``BUFx2_ASAP7_75t_R`` and load every output with 10 fF. If your drivers are weaker or your loads larger, time the ports again with your own values.

Resets
------

Both resets are synchronous and active low. They are timed as ordinary inputs on their own clocks, so you must drive ``core_rst_n`` from a ``core_clk`` register and ``cfg_rst_n`` from a ``cfg_clk`` register. The AXI4 fabric port that serves the walk reads must be reset together with ``core_rst_n``, as AXI4 requires, and must not return read data after the reset for reads issued before it.

.. list-table:: Minimum lengths (specification, Resets)
   :header-rows: 1

   * - Reset
     - Minimum length
     - After release
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - The block clears its tables, then raises ``req_ready`` 256 to 260 ``core_clk`` cycles after the release. You must write the routing and descriptor tables again.
   * - ``cfg_rst_n``
     - 2 ``cfg_clk`` cycles
     - An access can be presented in the first ``cfg_clk`` cycle after the release. Translation is not affected.

With ``test_mode`` at 1 and ``scan_en`` at 0, a reset held low for at least 4 ``scan_clk`` cycles clears every ready and valid output.

Scan
----

The block has 16 scan chains of SDFH flip-flops. ``scan_in[i]`` feeds chain i, and the last flip-flop of the chain drives ``scan_out[i]``. The chains are listed, flop by flop in shift order, in ``build/flow/scan_chains.json``.

.. list-table:: Scan chains, run 016
   :header-rows: 1

   * - Chains
     - Domain
     - Length (flip-flops)
     - Data at ``scan_out``
   * - 0, 3, 6, 9, 12
     - ``core_clk``
     - 693
     - inverted
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14
     - ``core_clk``
     - 694
     - as shifted in
   * - 15
     - ``cfg_clk``
     - 103
     - inverted

The chains hold 10,508 flip-flops. Each flip-flop passes its data on from QN, so a chain of odd length returns the complement of what was shifted in. A full load of the longest chain takes 694 ``scan_clk`` cycles, 6.94 us at 100 MHz. From release 2.0 the chains also hold the ``match_all`` register of the invalidation control, one flip-flop more, and the chain list of the build gives their lengths. The spare flops are on no chain.

.. list-table:: Test ports
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Effect
   * - func
     - 0
     - 0
     - Each domain runs on its own clock. Flip-flops capture functional data and the clock gates follow their enables.
   * - shift
     - 1
     - 1
     - ``scan_clk`` clocks both domains through the clock multiplexers. Flip-flops load their scan inputs and every clock gate is open.

Hold ``test_mode`` and ``scan_en`` at 0 in functional operation. Only the func and shift modes are constrained and signed off. With ``test_mode`` at 1 and ``scan_en`` at 0, ``scan_clk`` clocks both domains, but functional behaviour is not defined beyond the reset rule above.

Power
-----

.. list-table:: Power, run 016
   :header-rows: 1

   * - Figure
     - Value
   * - Total power, sign-off workload, typical corner, func mode
     - 67.6 mW, estimate

The workload runs on the final netlist with extracted parasitics at the 1.0 GHz ``core_clk`` period. The figure includes the estimated macro power given under Supply pins and bumps, so it is an estimate.

You can split the power of a routed database by group with ``make power-split DB=build/flow/9_eco.odb``. The target reads the netlist and the SPEF that sit beside the database (``9_eco.v`` and ``9_eco.spef``), and the spare list ``spares.txt`` of the same folder if there is one. It runs the ``workload`` test of the testbench on that netlist with Verilator, with the cell models written from the typical Liberty and the SRAM models of the testbench, and dumps the block's switching activity as SAIF. One OpenSTA session then reads the typical libraries, the database, the functional SDC with propagated clocks, the SPEF and the SAIF, and reports the power. The split is written to ``build/power/power_split.txt`` and printed as it is written.

.. list-table:: Lines of the power split
   :header-rows: 1

   * - Line
     - Content
   * - clock network
     - Clock buffers and clock gates, with the switching of the clock nets they drive (OpenSTA's Clock group)
   * - registers
     - Flip-flops, with the internal power of their clock pins (Sequential group)
   * - combinational logic
     - Every other standard cell (Combinational group)
   * - macros
     - The eight SRAM macros, from their Liberty power tables
   * - leakage
     - Leakage of every group, and of the spare cells on their own with their share of it
   * - SAIF annotated
     - Pins that took their activity from the simulation, against every pin of the design

The target fails if a file is missing, if the workload run does not end with ``BENCH PASS``, if the SAIF is empty or has no block at ``power_tb/bench/dut``, if it annotates no pin, or if the spare list and the ``spare_`` cells of the database differ. A SAIF that covers less than half of the pins is reported as a warning. The macro line comes from the kit's generated SRAM views, so it is an estimate, like the macro power under Supply pins and bumps. A run takes about 12 minutes on 4 threads, most of it in the Verilator build.

Hand-off views
--------------

``make views`` writes the views of the routed design to ``build/views/``, with notes on how to read them (``README.txt``). The timing models, the resolved constraints, the abstract LEF and the notes are also committed under ``views/``, and sign-off's rebuilt check holds them equal to what ``make views`` writes.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - The routed layout on M1 to M7.
   * - Abstract LEF
     - The outline, the M5 signal pins, the M7 supply straps as pins, and the routing obstructions.
   * - Liberty
     - ``iommu_MODE_CORNER_early.lib`` and ``iommu_MODE_CORNER_late.lib`` for the func and shift modes at the slow, typical and fast corners: twelve libraries, a pair for each mode and corner.
   * - Netlist
     - Verilog netlist of the routed design, without fill and tap cells. From release 2.0 it holds the spare cells.
   * - SPEF
     - Parasitics extracted from the routed design. The platform's extraction rules hold one corner, so one extraction serves all three corners.
   * - SDC
     - ``iommu_MODE_CORNER.sdc``, each mode's constraints as the sign-off timing read them at that corner, written back by ``write_sdc``.
   * - Pin order
     - ``iommu_pins.txt``, the reference for the pin order.

Spare cells in the views
~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.0 the netlist, the SPEF and the GDS hold the spare cells, 96 groups of 19 cells named ``spare_gNNN_ROLE`` (Autunite-IOMMU specification, Spare cells). Every spare input is tied low inside the block and every spare output is left unconnected, so a netlist check at chip level will list unloaded outputs on these cells. No spare is on a scan chain or a clock net, and the timing models hold no arc through one.

Earlier releases
~~~~~~~~~~~~~~~~

Release 1.2 (invalidate all) was the release 1.1 layout with a functional ECO, and its views were written from the ECO database. They are kept, with the ECO that wrote them, at commit e041ec2. In release 2.0 invalidate all is synthesized from the RTL, and ``make views`` writes its views as above.

Reading the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~

Read the pair of your mode and corner, the early library with ``read_liberty -min`` and the late one with ``read_liberty -max``. Both hold the same setup, hold, recovery and removal arcs, the same clock-tree arcs and the same pin capacitances, and differ in the clock-to-output arcs, which hold the early or the late delays. Reading the late library alone makes hold at the outputs optimistic by the spread between the late and early clock-to-output delay: 72.1 ps at ``scan_out[0]`` in func mode at the typical corner, as the model check's ``late_output_hold`` fault showed.

Every arc is characterized at the pin, without the SDC's driving cells and loads. Constraint tables are indexed by the transition at the clock pin (10 to 100 ps) and at the data pin (5 to 320 ps), delay and output transition tables by the clock pin's transition and the output load (1 to 64 fF). An input pin's capacitance is that of its port net inside the block, pins and wire, and the net's delay is inside the arcs; put your own driver on the pin. ``max_transition`` and ``max_capacitance`` give the characterized range.

The arcs carry the block's derated timing, 0.95 early and 1.05 late, and 0.90 and 1.10 on the SRAM macros, whose Liberty views are typical only. Apply no derate to the model instance (``set_timing_derate -early 1.0`` and ``-late 1.0`` with ``-cell_delay`` and ``-cell_check`` on the instance), and your own derates to the cells and nets around it. Any figure that rests on the macros' timing, in the models or in the slack of any corner, is an estimate.

The shift models time every port against ``scan_clk``, as the shift constraints do. In shift mode every clock gate has SE held at 1, and OpenSTA passes no clock edge through such a gate because of the condition on its GCLK arc in the kit's Liberty. The models were characterized, and the sign-off timing and the model check time the block, with that condition removed from a copy of the SEQ library. If you time the flat netlist in shift mode with the kit's Liberty as it stands, the registers behind the clock gates go untimed.

Each model pair holds clock-tree arcs (``min_clock_tree_path`` and ``max_clock_tree_path``) from each clock pin to the earliest and latest register clock pin of that clock, derates included, as tables of the transition at the clock pin. They are measured at the pin, without a driver, so they read a little below the insertion delays under Clocks, which include the constraints' ``BUFx2``. The span includes the registers that the clock stage clocks late on purpose.

``make check-model`` compares every port's setup and hold slack, for a rising and a falling transition, between the model pair and the flat timing of the netlist and the extraction under the resolved SDCs, at the three corners in both modes, once with the SDC's ``BUFx2`` drivers and 10 fF loads and once with ``BUFx4`` drivers and 4 fF loads on both sides. The tolerance is 5 ps (checks documentation, Timing-model check). The worst difference was 3.59 ps, on the setup of ``rsp_tag[7]`` in func mode at the typical corner with the ``BUFx2`` drivers (``make check-model`` of runs 017 and 018, and the same on the run 016 database before it); the shift mode stayed within 2.1 ps. A Liberty pin holds its port net as one lumped capacitance, so your driver sees the whole net at once, where in the flat timing the net's resistance hides part of it. On the ``core_clk`` port net (10.3 fF, mostly wire) a ``BUFx2`` is about 3.3 ps slower into the lumped load, so the model clocks the block that much later: input setup and output hold of the ``core_clk`` ports are up to 3.3 ps optimistic and input hold and output setup as much pessimistic. A stronger clock driver shrinks the gap (2.9 ps with ``BUFx4``). Keep that margin at chip level or time the ports flat. From release 2.0 the clock multiplexers stand beside their ports on the north edge, so the ``core_clk`` port net is short and the multiplexer drives the long wire inside the block, where the model's arcs hold it; the worst difference of the release 2.0 models was 2.02 ps (input hold, func mode, slow corner, run 027's views, which the clean build of run 028 rebuilt equal).

Constraints handed over
~~~~~~~~~~~~~~~~~~~~~~~

Each ``iommu_MODE_CORNER.sdc`` holds the clocks, the uncertainty, the case analysis, the derates, the driving cells and loads and the port budgets, and sources no other file. It reads in a plain OpenSTA session with ``iommu.v``, ``iommu.spef`` and the kit's Liberty (and the SRAM Liberty); ``make check-model`` reads it so. The sign-off tool's port-budget helper chose, at each corner, the register whose clock arrives nearest the mean as the reference of every budget, and the file names that register's clock pin as ``-reference_pin``. Against the model, whose registers are hidden, state a budget against the clock pin: add the reference pin's late arrival to a ``-max`` input budget and its early arrival to a ``-min`` one, and take them away from output budgets. The reference pins and their arrivals (ps) are:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Budgets
     - Early / late arrival (ps)
     - Reference pin
   * - func, slow
     - 242 (``cfg_clk``)
     - 282.26 / 324.50
     - ``u_cfg.u_port.request_data[6]$_DFF_P_/CLK``
   * - func, slow
     - 1,116 (``core_clk``)
     - 270.15 / 314.49
     - ``u_miss.g_context[4].page[6]$_DFF_P_/CLK``
   * - func, typical
     - 242 (``cfg_clk``)
     - 216.59 / 249.24
     - ``u_cfg.u_port.s_axil_rdata[28]$_SDFF_PN0_/CLK``
   * - func, typical
     - 1,116 (``core_clk``)
     - 208.79 / 240.53
     - ``u_pending.g_entry[20].fault[1]$_SDFFE_PP0P_/CLK``
   * - func, fast
     - 242 (``cfg_clk``)
     - 181.89 / 207.83
     - ``u_cfg.u_port.request_data[31]$_DFF_P_/CLK``
   * - func, fast
     - 1,116 (``core_clk``)
     - 175.18 / 204.10
     - ``u_walk.g_slot[11].u_slot.base[22]$_DFF_P_/CLK``
   * - shift, slow
     - 1,360 (``scan_clk``)
     - 288.33 / 331.74
     - ``u_lookup.p2_addr[22]$_DFF_P_/CLK``
   * - shift, typical
     - 1,360 (``scan_clk``)
     - 220.70 / 253.83
     - ``u_replace.g_set[52].valid[2]$_DFFE_PP_/CLK``
   * - shift, fast
     - 1,360 (``scan_clk``)
     - 184.43 / 213.99
     - ``u_walk.g_slot[11].u_slot.base[1]$_DFF_P_/CLK``

These are the registers that ``make views`` named for run 029's database, and ``views/README.txt`` lists them for the views it was built with. The arrivals are those of the flat timing with the SDC's ``BUFx2`` on the clock pin; with another clock driver they move, and ``make check-model`` measures them again for its second case.

Rebuilding the block
--------------------

The repository builds from its own checkout and the installed tools: OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform (``$FLOW_HOME``), Yosys, KLayout, Icarus Verilog, Verilator and the ``signoff`` command. ``make signoff`` builds everything from the RTL to GDS and runs sign-off. From a clean checkout release 1.1 took about 2 to 5 hours on 15 cores (8,012 s in run 018, 9,047 s in run 017, 8,526 s in run 016, 6,919 s as part of run 020, and 17,893 s on another machine of the same kind, most of the spread in the clock stage's serial late-clock step), and it needs about 20 GB of memory for detailed routing. Release 1.1 can be built from commit ef36209 and release 1.2 from commit e041ec2.

The product drops M8, M9, V7 and V8 to save wafer cost, so the block and the chip route and feed power on M1 to M7 only. ``make platform`` derives this technology from the installed kit with ``flow/make_platform.py``. The script copies ``$FLOW_HOME/platforms/asap7`` to ``build/platform/asap7_m7`` and removes V7, M8, V8 and M9, together with V9 and Pad, because these two sit on M9 and would otherwise leave a cut from M7 to Pad. Every via, via rule, track, RC setting and KLayout entry that names a removed layer goes with it. The script stops if an edited file has anything but removals, so the kit's DRC deck and extraction rules are kept unchanged and apply as they are. The ``openlane`` folder is not copied.
