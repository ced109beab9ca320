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
   * - ``--spares``
     - ``spares.txt`` in the folder of the placed database
     - The spare list, read once the chains are stitched.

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
     - ``scan_in[i]`` reaches ``scan_out[i]`` through one chain of scan flip-flops for each of the 16 values of i, and ``scan_out[i]`` has a net of its own. Every scan flip-flop is on a chain and is clocked from one clock port, and no chain mixes flip-flops of ``core_clk`` and ``cfg_clk``. The spare flip-flops named in the spare list are left out of the test and counted on a line of their own. Any other flip-flop fails it, a spare that is missing from the list included.

A track counts as taken when a minimum-width wire on it would come closer to a strap than the spacing that the technology file gives for the strap's width (72 nm on M6 and M7). Only straps that run in the preferred direction of their layer are counted.

The spares are created together with the chains, so the spare list is read only when the chains are stitched. A missing or unreadable list then stops the script. The other tests do not judge a cell by its master or role, and they treat spares like any other cell.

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
   * - scan chains
     - An SDFHx1 outside the spare list added to the spare database of the spare check (below), with every input on a TIELOx1 of its own
     - ``tied_flop is clocked by no clock port`` and ``1 scan flops are on no chain``, with ``4 listed spare flops skipped``

A missing database also failed the run, with the message that it cannot run, and so did a stitched database without a spare list beside it (``cannot run: no spare list at ...``). The macro row case failed the keep-out test as well, because the moved macros landed on placed cells.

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

The script prints the walk and the result for each chain and ends with ``scan: PASS`` or ``scan: FAIL``. It exits with 1 if a chain fails in simulation, if the walk finds a chain that stops, forks, ends on another port or mixes ``core_clk`` and ``cfg_clk`` flip-flops, or if a scan flip-flop is on no chain. The spare flip-flops belong to no chain: a database that holds ``spare_`` cells must come with the flow's spare list (``spares.txt`` beside the database, or ``SCAN_SPARES``), the flip-flops named in it are left out of the count and printed on a line of their own (``96 listed spare flops skipped``), and a listed spare flip-flop that a walk reaches fails the run. A missing list, or a listed spare flip-flop missing from the database, fails it too. It also exits with 1 when a step cannot run, for example when the database, a cell model or a test port is missing.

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

``checks/check_cells.py`` reads the database, under ``openroad -python`` when the Python in use has no ``odb`` module. It takes the planned size from ``cells`` in the limits file (``signoff/iommu.limits.toml``, 48,000), which is the requirement's "about 48,000 instances" and is not edited with the design. You can give another file with ``--limits``. Standard cells are counted without macros, taps, fillers and decaps (the WELLTAP, SPACER and ENDCAP classes). The spares are told apart by the spare list, which is ``spares.txt`` in the database's folder unless you give another with ``--spares``. A missing or unreadable list stops the check, so the spares are never counted as zero by mistake.

.. list-table::
   :header-rows: 1

   * - Test
     - Rule
   * - size
     - The placed standard cells without the spares exceed the planned size by at most 10% (52,800 for 48,000), which is how the check reads "about". A standard cell that is not placed fails the test as well. Every listed spare is placed, and no cell named ``spare_*`` is missing from the list. The result line gives the working cells, the spares and their sum.
   * - threshold voltage
     - Cells whose master ends in ``_SL`` are at most 25% of the standard cells, spares included. The SLVT share without the spares and the LVT and RVT shares are printed for information.
   * - scan flops
     - Every flip-flop and latch is a scan flip-flop (it has SI and SE), and every scan flip-flop is reached from a ``scan_in`` port through SI pins and buffers. The spare flip-flops named in the list are skipped and counted. Every other flip-flop must be on a chain.

The script prints one line for each test with ``ok`` or ``FAIL`` and ends with ``N passed, N failed``. It exits with 1 if a test fails or if it cannot run, for example without a database, or with a limits file that gives no ``cells``.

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
   * - scan-sim
     - The final database of run 024 with a spare list that leaves out ``spare_g017_flop`` (``SCAN_SPARES``)
     - ``1 of 10510 scan flops are on no chain`` and ``95 listed spare flops skipped``, then ``scan: FAIL``. With the flow's list the same database passed, with ``96 listed spare flops skipped``. Before the spare list was read here, ``make signoff`` of run 023 ended on ``96 of 10605 scan flops are on no chain``, which its record did not list.
   * - check-cells size
     - 8,000 placed and one unplaced inverter added
     - 61,784 placed standard cells, over 61,600, and one cell not placed
   * - check-cells threshold voltage
     - 15,000 LVT cells swapped to their SLVT twins
     - SLVT share 30.0% is over 25%
   * - check-cells scan flops
     - A DFFHQNx1 added, and the SI of a flip-flop near the end of chain 12 disconnected
     - One flip-flop without scan, and 3 scan flops on no chain
   * - check-cells scan flops
     - An SDFHx1 outside the spare list and the chains added to the spare database of the spare check
     - ``1 scan flops are on no chain from a scan_in port`` (``extra_flop``), with ``4 spare flops skipped``
   * - check-cells size
     - ``spare_g001_xor2`` removed from the same database
     - ``1 listed spares are not in the database``
   * - check-cells size
     - ``spare_g004_inv0`` added outside the list
     - ``1 cells named spare_* are not in the spare list``

A missing database failed both scripts, and a limits file without ``cells`` failed the cell check (``cannot run: ... gives no planned cell count``). So did a database without a spare list in its folder (``cannot run: no spare list at ...``). On the unedited spare database the cell check counted 61,952 working cells and 76 spares (62,028 in all), 10.0% SLVT with and without the spares, and skipped 4 spare flip-flops.

Spare cell check
----------------

The block carries groups of spare cells in its base layers, so that a later fix can be made in the metal layers alone. Each group holds 15 LVT logic cells and 4 TIELOx1 tie cells. Every input of a logic cell is tied low by a tie cell of its own group, and every output is left open. The scan stage creates the groups after it stitches the chains and writes their list, ``spares.txt``, to the build folder. Detailed placement sets every spare FIRM right after legalization and writes ``spares_firm.txt``, which is the reference place of each spare for every later stage.

``checks/check_spares.py`` holds a flow database to these lists. The flow runs it after every stage from the scan stage on, and ``make signoff`` runs it on the final database. You can run it yourself from the project's root:

.. code-block:: sh

   checks/check_spares.py build/flow/5_place.odb --list build/flow/spares.txt --firm build/flow/spares_firm.txt

.. list-table::
   :header-rows: 1

   * - Option
     - Use
   * - database
     - Any flow database from the scan stage on.
   * - ``--list``
     - The list written when the spares were created, one ``instance master group x_um y_um`` line for each spare. Lines that start with ``#`` are comments.
   * - ``--firm``
     - The list written after legalization, with the orientation as a sixth field. Give it for every database from detailed placement on.

Each spare is named ``spare_gNNN_role``, where NNN is the group number, and the tie nets of a group are ``spare_gNNN_low0`` to ``spare_gNNN_low3``. The roles of a group and their LVT masters are those of the Spare cells section of the Autunite-IOMMU specification.

.. list-table::
   :header-rows: 1

   * - Test
     - Rule
   * - listed cells
     - Every listed spare is in the database with the listed master, and that master is the one of its role.
   * - unlisted cells
     - No other instance is named ``spare_*``.
   * - groups
     - Every group of the list has all 19 roles.
   * - tie nets
     - Every signal input of a logic spare, the flop's CLK, D, SI and SE and the clock gate's CLK, ENA and SE included, is on a ``spare_gNNN_lowN`` net of its own group. That net is driven by the group's tie cell alone and has no port and no load outside the group. A tie cell drives at most 12 inputs.
   * - outputs
     - Every output of a logic spare has no net, or a net with no other pin and no port.
   * - scan chains
     - The SI of each spare flop is on a tie net, and the SI of no working flop is on a spare net.
   * - clock nets
     - No spare net is a clock net, and none carries a clock tree cell (named ``clkbuf_``, ``clkload`` or ``clock_late``, or driving a clock net).
   * - supplies
     - Every supply pin of a spare is on VDD or VSS.
   * - dont_touch
     - Every spare except the flop is dont_touch, and the flop is not. A dont_touch flop stops the clock tree builder (ODB-0370), so the flop is left free.
   * - placement
     - Every spare is placed. The number of spares away from their place at creation is printed for information, because legalization moves them.
   * - firm places
     - With ``--firm`` only. The two lists name the same spares with the same masters and groups, and every spare is FIRM at exactly its listed corner and orientation. The corner is compared in database units.

The script prints a line for each test with ``ok`` or ``FAIL`` and every fault it found, then the number of groups, cells, tie cells and moved spares, and ends with ``check_spares: N passed, N failed``. It exits with 1 if a test fails. It also exits with 1 when it cannot run, for example when the database or a list is missing, a list holds no spare, or a line of a list cannot be read (a wrong field count, a name that is not a spare's, or a group that does not match the name).

Failing inputs
~~~~~~~~~~~~~~

The tests were seen to fail on copies of the routed release 1.1 database with four spare groups added by an odb script, each copy edited in one respect. The unedited copy passed all 11 tests (4 groups, 76 cells, 16 ties, 152 inputs, at most 10 loads a tie, 0 moved), and it still passed after ``repair_tie_fanout`` had run on it, because the spare tie cells are dont_touch.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Reported
   * - ``spare_g001_nand2`` moved one site (0.054 um) east
     - firm places: ``spare_g001_nand2 is at 60.480 30.240 R0, listed at 60.426 30.240 R0``
   * - Input C of ``spare_g002_and4`` moved to a working net
     - tie nets: ``spare_g002_and4/C is on _00113_, driven by ... /QN, not by a tie of group 002``. Scan chains failed as well, because that net also feeds the SI of a working flop.
   * - Output Y of ``spare_g003_or2`` connected to the input of a working inverter
     - outputs: ``spare_g003_or2/Y drives eco_or2_out to _52005_/A``
   * - ``spare_g003_buf`` left out of the firm list
     - firm places: ``spare_g003_buf is in the list only``
   * - ``spare_g001_xor2`` removed
     - listed cells: ``spare_g001_xor2 is listed but not in the database``
   * - ``spare_g004_inv0`` added outside the list
     - unlisted cells: ``spare_g004_inv0 is not in the list``
   * - dont_touch taken off ``spare_g000_aoi22``
     - dont_touch: ``spare_g000_aoi22 is not dont_touch``
   * - The spares of the scan stage on the release 1.1 placement, set dont_touch before ``global_connect``, which skips dont_touch cells (ODB-0383)
     - supplies: ``192 of 3648 supply pins on VDD or VSS``, only the flops connected
   * - A list that is missing, holds only comments, has a line of four fields, or gives group 002 for ``spare_g001_oa21``
     - ``cannot run`` with ``no spare list at``, ``lists no spare``, ``expected 5 fields`` and ``group '002' does not match spare_g001_oa21``
   * - A missing database
     - ``cannot run: no database at ...``

Each bad input gave exit 1. The edited copies ended with ``check_spares: 10 passed, 1 failed``, except the rewired input (``9 passed, 2 failed``) and the unconnected supplies, checked without ``--firm`` (``9 passed, 1 failed``). The list and database faults ended with ``0 passed, 1 failed``.

Checks of the final database
----------------------------

``make signoff`` runs ``checks/check_floorplan.py``, ``checks/check_cells.py``, ``checks/check_spares.py`` with both spare lists and the scan shift simulation on ``build/flow/9_eco.odb`` after the sign-off run, and the GDS rule of the flow runs ``checks/check_layers.py`` on the stream before it is kept. In run 012 all four passed: the floorplan check 9 of 9 (utilization 51.47% at the floorplan), the cell check 3 of 3 (61,197 standard cells, +9.3% on the plan, 5.6% SLVT), the scan shift simulation on all 16 chains of the final netlist, and no shape on M8, M9, V7 or V8 in ``9_eco.gds``. The SDC sets no limit on clock-path slew, so no slew check at every clock pin is made here; the flow checks the clock-pin slew at the typical corner after the tree and after the ECO (60 ps, 38.7 ps in run 012), and sign-off's clocks check measures it as well.

The checks of the release 1.2 ECO (invalidate all) left the project with that ECO, whose change is now part of the RTL. You can still build release 1.2 and run its checks from commit e041ec2.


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

* The port net is one lumped capacitance on the pin. The driver in the top sees the whole net at once, while in the flat timing the net's wire resistance hides part of it from the driver. The clock arrival at the block moves by the difference in the driver's delay, and every port of that clock moves with it, setup one way and hold the other. With the ``core_clk`` multiplexer at the middle of the block, its port net was the longest, 10.3 fF in release 1.1, where a ``BUFx2`` was about 3.3 ps slower lumped than in the flat timing at the typical corner, and 12.3 fF in run 023, where every ``core_clk`` port came out 5.2 to 5.8 ps off and the check failed. The clock stage has since kept both multiplexers beside their ports on the north edge (Flow notes, clock tree stage), and the widest difference of run 024 in func mode was 1.14 ps (input hold, slow corner).
* The tables are interpolated linearly between grid points (clock transition 10, 25, 50 and 100 ps; data transition 5 to 320 ps; load 1 to 64 fF, each a factor of two), and the characterization drives each pin with an ideal ramp where the check's driver gives a cell's waveform. The shift mode, whose clock net is short, shows these alone: at most 2.1 ps (hold of ``s_axil_awaddr[7]`` at the slow corner).

The two do not add on the same slack beyond what was measured: the worst difference in the six modes and corners was 3.59 ps (setup of ``rsp_tag[7]``, func mode, typical corner, ``BUFx2`` case, release 1.1 views). 5 ps leaves 1.4 ps above it. The 5.2 to 5.8 ps of run 023 came from a port net that had grown, a cause in the layout, which was mended there rather than in the tolerance. The errors the check exists to catch are larger: a model that counts the SDC's driver into its arcs again gave 23 to 33 ps on the clock ports and 2 to 13 ps on the data ports (release 1.0 models), an output hold taken at the late delay gives the spread between late and early clock-to-output delay, 15.6 to 28.2 ps (release 1.0 models), and a lost arc is caught as missing whatever its size. A driver counted twice on a short data net (about 2 ps) would pass; the clock ports, whose driver is counted into every arc of their clock, would not.

Failing inputs
~~~~~~~~~~~~~~

Two faults of sign-off's configuration (``signoff/iommu.toml``) plant a bad model in a copy of the project and its build and run ``make check-model VIEWS_CASES=func:typical``, which must then fail. Sign-off's faults check ran both on the views of this release, built from the run 016 database, with the unchanged copy passing first (``sdc case: pass`` and ``other case: pass``):

* ``dropped_arc`` (``tests/faults/drop_arc.tcl``) removes the setup arc of ``req_valid`` from both libraries of the pair. The check failed with ``arc missing: setup of req_valid, rise (flat 259.295 ps, none in the model)`` and the same for the falling transition, and nothing else.
* ``late_output_hold`` (``tests/faults/late_hold.tcl``) overwrites the early library with the late one, so the outputs' hold is timed with the late clock-to-output delays. The check failed with ``350 slacks beyond 5.0 ps in hold of outputs``, every output hold slack of the mode, the widest 72.11 ps optimistic (``scan_out[0]``, falling).

A missing library, figure file or SDC stops the check with ``is missing, run make views first``, and a line of the SDC with a command that the check does not know stops it with ``unknown command in the SDC``.
