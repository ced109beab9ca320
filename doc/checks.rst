Autunite-IOMMU checks
=====================

Floorplan and placement check
-----------------------------

``checks/check_floorplan.py`` holds the placed block and the flow's settings to the floorplan and scan targets of the Autunite-IOMMU specification. It reads two OpenROAD databases: the floorplan, for the utilization, and a placed database whose scan chains are stitched, for everything else. It also reads the pin order file and the flow's settings files. It needs the ``odb`` module, so under a Python without it the script starts itself again as ``openroad -python``.

Run it from the project's root after ``make place``:

.. code-block:: sh

   checks/check_floorplan.py build/flow/5_2_scan_chains.odb

.. list-table::
   :header-rows: 1

   * - Option
     - Default
     - Use
   * - placed database
     - ``build/flow/5_2_scan_chains.odb``
     - Every test except the utilization.
   * - ``--floorplan``
     - ``build/flow/2_floorplan.odb``
     - The utilization.
   * - ``--pins``
     - ``flow/iommu_pins.txt``, else ``flow/iommu_pins.csv``
     - Pin order, one ``edge group pin`` line for each port, west to east.
   * - ``--settings``
     - ``flow/*.mk``, ``flow/*.tcl`` and the derived platform's ``config.mk``
     - Routing layer settings.
   * - ``--before-scan``
     - off
     - Accept a database whose chains are not stitched yet.

The script prints one line for each test with ``ok`` or ``FAIL``, the figures it measured and every fault it found, and ends with ``N passed, N failed``. It exits with 1 if any test fails, and also if it cannot run, for example when a database or the pin file is missing or a line of the pin file cannot be read.

Tests
~~~~~

.. list-table::
   :header-rows: 1

   * - Test
     - Rule
   * - utilization
     - At the floorplan, the area of the cells and macros over the core area is 52% within 1 point. Taps, end caps and fillers are not counted.
   * - outline
     - The die is 3:2 within 1%, with its long edges north and south.
   * - macro row
     - There are five ``fakeram_256x128``, one ``fakeram7_256x32`` and two ``fakeram7_128x64``, fixed, in R0 or MY, inside the core and clear of each other. Each one ends within 0.1 um of the north edge of the core, or is stacked under another macro with at most 1 um between them. The edge that carries its signal pins faces at least 10 um of free channel, up to the next macro or the core edge.
   * - keep-outs
     - Each macro has a keep-out of 1 um, held by an instance halo or by rows cut back from it. Once the cells are legalized, no cell lies in that ring. After global placement the cells stand off the rows, so they are not searched, and the result line says so.
   * - pin order
     - The pins are the ports of the pin order file and no others, each on its edge, and their centres run west to east in the order of the file. Supply pins are not counted.
   * - pin layer
     - Every signal pin is on M5 alone.
   * - routing layers
     - The technology has no routing layer above M7, no strap, pin or obstruction lies above it, and every ``MAX_ROUTING_LAYER``, ``MAX_CLK_ROUTING_LAYER`` and ``set_routing_layers`` setting names M7 or a lower layer. The test fails if no setting is found.
   * - strap shares
     - Power straps take at most 20% of the M6 tracks and 35% of the M7 tracks in the core.
   * - scan chains
     - ``scan_in[i]`` reaches ``scan_out[i]`` through one chain of scan flip-flops for each of the 16 values of i, and ``scan_out[i]`` has a net of its own. Every scan flip-flop is on a chain, and no chain mixes flip-flops of ``core_clk`` and ``cfg_clk``.

A track counts as taken when a minimum-width wire on it would come closer to a strap than the spacing that the technology file gives for the strap's width (72 nm on M6 and M7). Only straps that run in the preferred direction of their layer are counted.

The chain walk passes through buffers and inverters, so hold buffers and the output buffers of the chains do not break it. The clock domain of a flip-flop is the clock port that its clock pin reaches back through the clock tree, the clock gates (CLK to GCLK) and the clock multiplexer. ``scan_clk`` is left out, because it reaches both domains.

Failing inputs
~~~~~~~~~~~~~~

Each test was seen to fail once. The bad inputs were copies of a small placed database built from the platform with the same floorplan rules, each edited in one respect, and two edited settings files. The unedited copy passed all nine tests.

.. list-table::
   :header-rows: 1

   * - Test
     - Bad input
     - Reported
   * - utilization
     - Two thirds of the cells removed from the floorplan
     - utilization 49.46% is outside 52 +/- 1%
   * - outline
     - Die widened by 30 um to the east
     - aspect 1.7736 is not 3:2 within 1%
   * - macro row
     - One way turned R180, a walk-cache pair moved 3 um south, the routing table moved 5 um west
     - oriented R180, 3 um below the north edge, 5 um of channel on the pin edges of the descriptor and routing tables
   * - keep-outs
     - A cell moved into the ring of a way, a row laid next to it and its halo removed
     - neither a halo nor cut rows, a cell in the keep-out
   * - pin order
     - Two request pins swapped, ``scan_en`` moved to the south edge
     - not east of the pin before it, not on the north edge
   * - pin layer
     - ``req_tag[0]`` moved to M4
     - on M4, not M5
   * - routing layers
     - ``MAX_ROUTING_LAYER`` set to M8, ``set_routing_layers -signal M2-M9``
     - no routing layer of the technology
   * - strap shares
     - Extra straps every 1.35 um on M6 and M7
     - M6 41.3%, M7 59.5%
   * - scan chains
     - A ``core_clk`` and a ``cfg_clk`` flip-flop swapped between two chains, ``scan_out[3]`` disconnected, ``m_axi_arlock`` joined to the net of ``scan_out[5]``
     - two chains cross clock domains, one stops without reaching its port, one port shares its net
   * - scan chains
     - A floorplan database without scan flip-flops, without ``--before-scan``
     - no scan_in port reaches a scan flop

A missing database also failed the run, with the message that it cannot run. The macro row case failed the keep-out test as well, because the moved macros landed on placed cells.

Scan shift and cell targets
---------------------------

The block has 16 scan chains of SDFH flip-flops, which the flow stitches after global placement. Each clock domain has chains of its own. SDFH has only an inverted output, so every flip-flop inverts the data that it shifts. In shift mode (``test_mode`` and ``scan_en`` at 1) both domains are clocked from ``scan_clk`` through the two clock multiplexers, and ``scan_en`` holds every clock gate open. Two scripts check a flow database against this and against the cell targets of the Autunite-IOMMU specification that sign-off does not measure. Run them from the project's root on any database whose chains are stitched:

.. code-block:: sh

   make scan-sim DB=build/flow/5_place.odb
   make check-cells DB=build/flow/5_place.odb

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``tests/scan/run.sh`` writes the netlist of the database with OpenROAD, without power pins. It also walks each chain in the database from ``scan_in[i]`` through buffers, inverters and scan flip-flops to ``scan_out[i]``, which gives the chain's length and its inversions (one for each flip-flop and one for each inverter). The cell models are built at run time with Yosys from the kit's typical Liberty files of all three flavours, because the kit's Verilog models cover RVT only. Yosys leaves out the ICG cells, so the script writes their model, an enable latch that is open while CLK is low. The macros use the models in ``tb/models``. Verilator builds the testbench with 4 threads. The work files are kept in ``build/scan/sim``, and you can move them with ``SCAN_WORK``.

The testbench holds ``core_clk`` and ``cfg_clk`` at 0, sets ``test_mode`` and ``scan_en`` to 1 and runs ``scan_clk`` at 10 ns. Each chain gets a pseudo-random bit stream of its own, so that a link crossed into another chain cannot match. The stream runs for 2B + 64 cycles, where B is twice the longest traced chain plus 64 (2,968 cycles for chains of 694). The testbench records every ``scan_out`` bit, finds the length and polarity at which each output repeats its input, and compares every bit that came out. A chain passes when all its bits match and its length and polarity equal those of the walk.

The script prints the walk and the result for each chain and ends with ``scan: PASS`` or ``scan: FAIL``. It exits with 1 if a chain fails in simulation, if the walk finds a chain that stops, forks, ends on another port or mixes ``core_clk`` and ``cfg_clk`` flip-flops, or if a scan flip-flop is on no chain. It also exits with 1 when a step cannot run, for example when the database, a cell model or a test port is missing.

The placed database of the current flow (``make scan-sim DB=build/flow/5_place.odb``) passed in 78 s, of which the Verilator build took 75 s and the shift 0.2 s. The run needed about 1 GB.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - Inversions
     - Bits checked
   * - 0, 3, 6, 9, 12
     - ``core_clk``
     - 693
     - 693
     - 2,275
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14
     - ``core_clk``
     - 694
     - 694
     - 2,274
   * - 15
     - ``cfg_clk``
     - 103
     - 103
     - 2,865

Note that the shift time is set by the 694-flop chains, because ``cfg_clk`` holds only 103 flip-flops and gets one chain.

Cell check
~~~~~~~~~~

``checks/check_cells.py`` reads the database, under ``openroad -python`` when the Python in use has no ``odb`` module. It takes the planned size from the Size section of the Autunite-IOMMU specification, as the last figure given there as "about N instances". Standard cells are counted without macros, taps, fillers and decaps (the WELLTAP, SPACER and ENDCAP classes).

.. list-table::
   :header-rows: 1

   * - Test
     - Rule
   * - size
     - The placed standard cells exceed the planned size by at most 10% (63,800 for 58,000). A standard cell that is not placed fails the test as well.
   * - threshold voltage
     - Cells whose master ends in ``_SL`` are at most 25% of the standard cells. The LVT and RVT shares are printed for information.
   * - scan flops
     - Every flip-flop and latch is a scan flip-flop (it has SI and SE), and every scan flip-flop is reached from a ``scan_in`` port through SI pins and buffers. The specification names no flip-flop that may stay out of the chains.

The script prints one line for each test with ``ok`` or ``FAIL`` and ends with ``N passed, N failed``. It exits with 1 if a test fails or if it cannot run, for example without a database or without a planned size.

On the same placed database it counted 53,520 placed standard cells (4.4% under the plan), 2.1% SLVT, 97.3% LVT and 0.5% RVT cells, and 10,508 scan flip-flops, all on chains.

Failing inputs
~~~~~~~~~~~~~~

Each check was seen to fail once on a copy of the placed database that was edited with odb. The unedited copy passed both scripts.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Reported
   * - scan-sim
     - SI of the 301st flip-flop of chain 3 disconnected
     - The walk stops after 300 flops and 393 flops are on no chain. The output of chain 3 matches no length.
   * - scan-sim
     - SI of the 401st flip-flop swapped between chains 1 and 2, which have the same length
     - Chains 1 and 2 end on each other's port, and neither output matches any length.
   * - scan-sim
     - SE of one flip-flop of chain 9 disconnected
     - The walk passes. In simulation 1,084 of 2,275 bits miss and the output matches no length.
   * - scan-sim
     - An inverter added in front of an SI of chain 4, with the expected inversions set back to 694 by hand
     - All 2,274 bits miss, and the output matches 694 flops with an odd number of inversions. With the walk's count of 695 the same copy passed.
   * - scan-sim
     - A ``core_clk`` flip-flop of chain 14 and a ``cfg_clk`` flip-flop of chain 15 exchanged in place
     - Both chains are clocked by ``cfg_clk`` and ``core_clk``. The shift itself passes, because ``scan_clk`` clocks both domains.
   * - check-cells size
     - 8,000 placed and one unplaced inverter added
     - 61,784 placed standard cells, over 61,600, and one cell not placed
   * - check-cells threshold voltage
     - 15,000 LVT cells swapped to their SLVT twins
     - SLVT share 30.0% is over 25%
   * - check-cells scan flops
     - A DFFHQNx1 added, and the SI of a flip-flop near the end of chain 12 disconnected
     - One flip-flop without scan, and 3 scan flops on no chain

A missing database failed both scripts, and a specification without a planned size failed the cell check.

Checks of the final database
----------------------------

``make signoff`` runs ``checks/check_floorplan.py``, ``checks/check_cells.py`` and the scan shift simulation on ``build/flow/9_eco.odb`` after the sign-off run, and the GDS rule of the flow runs ``checks/check_layers.py`` on the stream before it is kept. In run 012 all four passed: the floorplan check 9 of 9 (utilization 51.47% at the floorplan), the cell check 3 of 3 (61,197 standard cells, +9.3% on the plan, 5.6% SLVT), the scan shift simulation on all 16 chains of the final netlist, and no shape on M8, M9, V7 or V8 in ``9_eco.gds``. The SDC sets no limit on clock-path slew, so no slew check at every clock pin is made here; the flow checks the clock-pin slew at the typical corner after the tree and after the ECO (60 ps, 38.7 ps in run 012), and sign-off's clocks check measures it as well.


Checks of the release 1.2 ECO
-----------------------------

The ECO of release 1.2 (invalidate all) adds these checks of its own. Each was seen to fail once on the bad input given, on the working build of run 019.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Bad input and result
   * - ``eco/inv_all/shift_check.tcl``
     - Shift-mode hold of every new scan connection (the SI of each added flop and each rewired SI) at least 8 ps at the fast corner, and setup met at the slow corner
     - the margin raised to 30 ps in a copy: exit 1, "a new scan connection misses shift-mode timing (hold margin 30.0 ps)" against the 22.1 ps measured
   * - ``make eco-scan-sim``
     - The scan shift simulation of every chain of the ECO database, and each traced chain length equal to the chain description ``scan_chains.json``
     - chain 6 of the description set to 695 flops: exit 1, "chains [6] differ from the description"
   * - ``eco/inv_all/scan_chains.py``
     - Each added scan flop is placed in the description in front of the flop that it now feeds
     - a rewire line naming a flop on no chain: exit 1, "placed 0 of 1 added scan flops"
   * - ``eco/inv_all/frozen.py``
     - Every cell of the patch has a place in the ECO database before the frozen table is written
     - ``eco_context7_mark`` left out of the list of placed cells: exit 1, "patch cells without a place: eco_context7_mark"
   * - ``eco/inv_all/design_copy.py``
     - Every RTL and bench file that the patched copy's ``design.json`` names exists
     - ``iommu_walk.sv`` removed from a copy: exit 1, "rtl/iommu_walk.sv is missing"

The floorplan check, the cell check and the timing-model check run on the ECO database and its views as they do on release 1.1 (``make eco-signoff``).

Timing-model check
------------------

``make check-model`` holds each hand-off timing model to the flat routed timing. For every mode (func, shift) and corner (slow, typical, fast) it runs three ``sta`` sessions of ``checks/check_model.tcl``, six modes and corners side by side:

1. ``CHECK_SIDE=flat`` reads only the hand-off views: ``iommu.v``, ``iommu.spef`` and the resolved SDC ``iommu_MODE_CORNER.sdc``, with the kit's Liberty of that corner (and the SRAM Liberty). The shift mode needs the kit's SEQ Liberty with the condition of the ICG's GCLK arc removed, as the sign-off timing reads it, so the check reads such a copy, written under ``build/views-work/liberty``, in every session. The session records the setup and hold slack of a rising and a falling transition at every port, and the early and late clock arrival at each ``-reference_pin`` of the port budgets. It records them twice: with the SDC's driving cells (``BUFx2_ASAP7_75t_R``) and 10 fF loads (case ``sdc``), and with every driving cell replaced by ``BUFx4_ASAP7_75t_R`` and every load by 4 fF (case ``other``, ``CHECK_DRIVER`` and ``CHECK_LOAD``), reading the extraction again after the loads change.
2. ``CHECK_SIDE=model CHECK_CASE=sdc`` builds a top with one instance of the model, reads ``iommu_MODE_CORNER_early.lib`` with ``read_liberty -min`` and ``iommu_MODE_CORNER_late.lib`` with ``-max``, and applies the same SDC line by line. A budget with a ``-reference_pin`` is stated against the clock port: the flat session's late arrival at that pin is added to a ``-max`` budget and its early arrival to a ``-min`` one, and an output budget takes them away. The SRAM derates, which name library cells that the top does not hold, and ``current_design`` are left out; the block's derates are inside the model, so the instance gets derates of 1.0 on cell delays and checks, as the views notes tell chip integration to do. Any other command in the SDC fails the check.
3. ``CHECK_SIDE=model CHECK_CASE=other`` does the same with the other driving cell and load on the top, in a session of its own, because the budgets that ``write_sdc`` gives carry ``-add_delay``.

Nothing is added to or taken from either side's slack. A port that is held by case analysis, and an input whose fanout reaches no timing check, time nothing on either side; a clock port must carry both clock-tree arcs. For every other port the check compares the four slacks of each case, and fails on a difference beyond the tolerance, an arc that one side has and the other has not, a port missing on either side, a missing file or an unparsed line. It writes every difference to ``build/views-work/check_model_MODE_CORNER_CASE.differences`` and prints, for each case, the most pessimistic and the most optimistic difference and the widest one for input setup, input hold, output setup and output hold.

Tolerance
~~~~~~~~~

The tolerance is 5 ps, 0.5% of the ``core_clk`` period, on each slack and in either direction. It has to cover what a Liberty model of the block cannot hold, and nothing more:

* The port net is one lumped capacitance on the pin. The driver in the top sees the whole net at once, while in the flat timing the net's wire resistance hides part of it from the driver. The clock arrival at the block moves by the difference in the driver's delay, and every port of that clock moves with it, setup one way and hold the other. The longest port net is ``core_clk``'s, 10.3 fF, mostly the wire from the north edge to the clock multiplexer; into it a ``BUFx2`` is about 3.3 ps slower lumped than in the flat timing at the typical corner, and a ``BUFx4`` about 2.6 ps.
* The tables are interpolated linearly between grid points (clock transition 10, 25, 50 and 100 ps; data transition 5 to 320 ps; load 1 to 64 fF, each a factor of two), and the characterization drives each pin with an ideal ramp where the check's driver gives a cell's waveform. The shift mode, whose clock net is short, shows these alone: at most 2.1 ps (hold of ``s_axil_awaddr[7]`` at the slow corner).

The two do not add on the same slack beyond what was measured: the worst difference in the six modes and corners was 3.59 ps (setup of ``rsp_tag[7]``, func mode, typical corner, ``BUFx2`` case, release 1.1 views). 5 ps leaves 1.4 ps above it. The errors the check exists to catch are larger: a model that counts the SDC's driver into its arcs again gave 23 to 33 ps on the clock ports and 2 to 13 ps on the data ports (release 1.0 models), an output hold taken at the late delay gives the spread between late and early clock-to-output delay, 15.6 to 28.2 ps (release 1.0 models), and a lost arc is caught as missing whatever its size. A driver counted twice on a short data net (about 2 ps) would pass; the clock ports, whose driver is counted into every arc of their clock, would not.

Failing inputs
~~~~~~~~~~~~~~

Two faults of sign-off's configuration (``signoff/iommu.toml``) plant a bad model in a copy of the project and its build and run ``make check-model VIEWS_CASES=func:typical``, which must then fail. Sign-off's faults check ran both on the views of this release, built from the run 016 database, with the unchanged copy passing first (``sdc case: pass`` and ``other case: pass``):

* ``dropped_arc`` (``tests/faults/drop_arc.tcl``) removes the setup arc of ``req_valid`` from both libraries of the pair. The check failed with ``arc missing: setup of req_valid, rise (flat 259.295 ps, none in the model)`` and the same for the falling transition, and nothing else.
* ``late_output_hold`` (``tests/faults/late_hold.tcl``) overwrites the early library with the late one, so the outputs' hold is timed with the late clock-to-output delays. The check failed with ``350 slacks beyond 5.0 ps in hold of outputs``, every output hold slack of the mode, the widest 72.11 ps optimistic (``scan_out[0]``, falling).

A missing library, figure file or SDC stops the check with ``is missing, run make views first``, and a line of the SDC with a command that the check does not know stops it with ``unknown command in the SDC``.
