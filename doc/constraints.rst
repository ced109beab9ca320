Autunite-IOMMU constraints
==========================

Timing
------

The block is timed in two modes, each with a constraint file of its own in ps and fF. The functional mode (``constraints/iommu_func.sdc``) has the two functional clocks. The scan shift mode (``constraints/iommu_shift.sdc``) has ``scan_clk`` alone, which reaches both clock trees through the two clock multiplexers. Every clock is created on its own port under the port name.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Mode
     - Registers
   * - ``core_clk``
     - 1000
     - func
     - core domain, SRAM macros
   * - ``cfg_clk``
     - 2000
     - func
     - AXI4-Lite domain
   * - ``scan_clk``
     - 10000
     - shift
     - both domains

Every clock has a setup uncertainty of 25 ps and a hold uncertainty of 8 ps. Clocks are ideal until the clock tree is built. After it, ``::clock_tree_built`` is set to 1 and the file is read again, so the clocks are propagated.

Modes
~~~~~

The modes are set by case analysis on ``test_mode`` and ``scan_en``. The case analysis on ``test_mode`` selects the clock at the ``iommu_clock_mux`` cells, so no inner pin is named and no generated clock is needed.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Effect
   * - func
     - 0
     - 0
     - The multiplexers pass ``core_clk`` and ``cfg_clk``. Flip-flops capture functional data and the clock gates follow their enables.
   * - shift
     - 1
     - 1
     - The multiplexers pass ``scan_clk`` to both trees. Flip-flops load their scan inputs and the clock gates are open.

The scan inputs (SI) of the SDFH flip-flops keep their setup and hold checks in the functional mode, because the Liberty view puts no condition on them. The flow therefore repairs hold on the shift paths with the functional file. The first whole sign-off run (run 010) still found hold misses of up to 4 ps in shift mode alone, on ports timed against ``scan_clk`` and on a scan input, so the flow's ECO reads ``iommu_shift.sdc`` in a session of its own (``flow/9_1_shift_hold.tcl``) and repairs hold there as well.

Paths between core_clk and cfg_clk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_clk`` is ``core_clk`` divided by two outside the block, with rising edges aligned, so every ``cfg_clk`` edge coincides with a ``core_clk`` edge. It is created as a primary clock on its port with its first rising edge at 0 ps. The tightest pair of edges between the two clocks is then 1000 ps apart in both directions: from the ``core_clk`` edge midway through a ``cfg_clk`` cycle to the next ``cfg_clk`` edge, and from a ``cfg_clk`` edge to the next ``core_clk`` edge. A crossing register path therefore gets exactly one ``core_clk`` period, and hold is checked on coinciding edges. The crossings are ordinary synchronous paths, with no clock groups, false paths or multicycle paths.

Port budgets
~~~~~~~~~~~~

The budgets below are the specification's. Each one is the time used outside the block, and the input and output delays count from the mean clock arrival at the registers. Before the clock tree that is the clock edge itself. After it, the file names the register nearest the mean arrival as the reference pin of every port delay. The time left inside the block is the period less the budget and the setup uncertainty, before the library setup time and the derates.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (ps)
     - Left inside (ps)
   * - ``req_*``, ``rsp_*``
     - ``core_clk``
     - 400
     - 575
   * - ``m_axi_*``
     - ``core_clk``
     - 450
     - 525
   * - ``s_axil_*``, ``cfg_rst_n``
     - ``cfg_clk``
     - 1000
     - 975
   * - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``scan_clk``
     - ``core_clk``
     - 400
     - 575
   * - every port except ``core_clk`` and ``cfg_clk`` (shift mode)
     - ``scan_clk``
     - 2000
     - 7975
   * - ``core_clk``, ``cfg_clk`` (shift mode)
     - ``scan_clk``
     - 2000
     - none

The minimum delay is 0 ps on every port. An input must therefore reach its register later than the hold time plus 8 ps, and an output must not change earlier than 8 ps after the clock arrival.

A port that is used in the other domain keeps the clock of its own interface. ``core_rst_n`` into a ``cfg_clk`` register is launched on the ``core_clk`` edge midway through a ``cfg_clk`` cycle and keeps 575 ps, like a core register. The reverse does not hold. ``cfg_rst_n`` or an AXI4-Lite input that reaches a ``core_clk`` register is captured on that midway ``core_clk`` edge, 1000 ps after its launch, so its 1000 ps budget leaves -25 ps before any logic. An AXI4-Lite output driven by a ``core_clk`` register is short by the same amount. You must therefore register ``cfg_rst_n`` and the AXI4-Lite inputs on ``cfg_clk`` before the core domain uses them, and drive the AXI4-Lite outputs from ``cfg_clk`` registers.

Idle clock ports get an input delay as well. ``scan_clk`` in the functional mode, and ``core_clk`` and ``cfg_clk`` in the shift mode, drive only multiplexer inputs that the case analysis blocks. Their input delays time nothing, and they keep ``check_setup`` free of ports without a delay.

Derates, drivers and loads
~~~~~~~~~~~~~~~~~~~~~~~~~~

Cells and nets are derated by 5% early and late. The SRAM macros have only a typical Liberty view, so their cell delays are derated by 10% instead. The read delay of every macro (218 ps in its typical view) therefore becomes 240 ps late.

Every input, the clocks included, is driven by ``BUFx2_ASAP7_75t_R``, and every output drives 10 fF. Both files stop with an error if the RVT Liberty files or the fakeram Liberty files are not loaded, because the driver and the SRAM derate would otherwise be dropped without a message.

Exceptions
~~~~~~~~~~

The files hold no false path, multicycle path, disabled arc or clock group. The only exceptions are the four case analyses.

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Reason
   * - func
     - ``set_case_analysis 0 test_mode``
     - Both multiplexers pass the functional clocks, and ``scan_clk`` reaches no register.
   * - func
     - ``set_case_analysis 0 scan_en``
     - Flip-flops capture functional data and clock gates follow their enables. SI checks stay active.
   * - shift
     - ``set_case_analysis 1 test_mode``
     - Both multiplexers pass ``scan_clk``, and ``core_clk`` and ``cfg_clk`` reach no register.
   * - shift
     - ``set_case_analysis 1 scan_en``
     - Every flip-flop loads its scan input and every clock gate is open.

Reading the files
~~~~~~~~~~~~~~~~~

The flow reads ``iommu_func.sdc`` in synthesis and in every stage of its own, and ``iommu_shift.sdc`` in the shift-mode hold repair of its ECO. ORFS takes the ABC clock period from the first ``-period`` in the file, which is the 1000 ps of ``core_clk``. Before the clock tree, ``at_mean_arrival`` returns ``-clock`` alone. Between the clock tree and timing repair, set ``::clock_tree_built`` to 1 and read the file again, so that the port delays move to the reference pins. Sign-off reads both files, one mode at a time, as they stand. For the hand-off, ``make views`` reads each file as sign-off does, one corner at a time, and writes it back with ``write_sdc`` as ``iommu_MODE_CORNER.sdc``: every budget then names the register clock pin that the helper chose at that corner, and the file sources nothing (Autunite-IOMMU integration notes, Hand-off views).

In the shift mode, OpenSTA passes no rising edge through an ``ICGx1`` cell whose SE pin is held at 1, so OpenROAD leaves the registers behind the clock gates untimed. Sign-off times them. To time them in OpenROAD, remove the case analysis on ``scan_en`` after reading the shift file (``unset_case_analysis [get_ports scan_en]``). This times the functional and scan inputs of every flip-flop, which covers the shift paths.

Verification
~~~~~~~~~~~~

The files were read on the synthesized netlist of the flow (``build/flow/1_synth.odb`` of run 029, ideal clocks, no wires), with the flow's own loading procedure, which stops on any query that matches nothing. The post-tree reading was tried on a small scratch design with a built clock tree and two corners, where the reference pins were found and the port delays moved to them.

.. list-table::
   :header-rows: 1

   * - Run
     - Mode
     - Result
   * - OpenROAD on the synthesized netlist
     - func
     - No empty query, ``check_setup`` clean. ``cfg_rst_n`` reaches seven ``cfg_clk`` registers, with at least 887 ps of setup slack, and no ``core_clk`` register. Worst setup slack -29.2 ps, on a miss context's count register, before placement and repair.
   * - OpenROAD on the synthesized netlist
     - shift
     - No empty query. ``check_setup`` finds 181 untimed endpoints behind clock gates, and none with ``scan_en`` left free. Worst setup slack 7608 ps.
   * - ``signoff run --early`` on the synthesized netlist
     - both
     - SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passed, and 4 exceptions counted.

No core register samples ``cfg_rst_n``. The core domain takes the registered copy (Autunite-IOMMU specification, Resets), so the rule under Port budgets holds. Setup and hold after placement, the clock tree and routing were not checked here.
