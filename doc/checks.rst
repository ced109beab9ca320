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
