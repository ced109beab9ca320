010 First routed layout and whole sign-off run
==============================================

The flow of commit abf74fa, with the fillers of all three flavours, took the placement of run 007 through the clock trees, global route (run 009), detailed route (``make detail_route``) and finish (``make finish``) to ``build/flow/8_final.gds``. ``signoff run signoff/iommu.toml -D layout=build/flow/8_final -j 6`` then ran every group on that database and GDS, in both modes, in 19 min 29 s. The figures below are from that run's report and log.

Detailed route
--------------

The router ended with one marker after 40 iterations, in ``build/flow/reports/7_2_route_drc.rpt``:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_walk.u_cache.u_walk_way1.u_macro net:u_walk.u_cache.u_walk_way0.read_data\[0\]
       bbox = (202.6800, 120.9600) - (202.7040, 121.0080) on Layer M4

The two walk-cache ways abut. ``rd_out[0]`` of the upper way lies 48 nm above its lower edge, and the lower way's blockage is wide metal, for which the technology wants 72 nm. The marker lies between two macro shapes, so no routing mends it.

On the flow's own extraction, read for each corner, the routed stage had setup WNS -3.0 ps (TNS -4.8 ps) at the slow corner and hold WNS -8.4 ps (TNS -44.4 ps) at the fast corner, with 65,610 cells and 5.1% SLVT.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL iommu (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure, crossings, routing, power, ir, parasitics, slack, electrical, record

Passed: lock, size, design, grid, lvs, placement, coverage, bench, macros, corners, drc, exceptions, clocks, constrained, sdc, mutants, goals. What failed, and why:

.. list-table::
   :header-rows: 1

   * - Check
     - Report
     - Cause
   * - rtl, structure, crossings, equiv, gatesim, power, ir
     - ``yosys exited with 1: ... Cannot add cell `\clkbuf_split_0' because a signal with the same name was already created``
     - The clock stage named the nets of its split leaf buffers, macro clock buffers and early launch buffers after the buffers themselves. The layout netlist then cannot be read, so these checks did not run.
   * - parasitics
     - ``64 of 61893 loaded nets have no or partial parasitics: clkbuf_split_0, ...``
     - The same name clash: the SPEF reader takes the net's inner nodes for pins of the instance (the flow's own reads warned STA-1652 on 952 nodes).
   * - routing
     - ``rules/Metal_Spacing/M4: 1 ... u_walk.u_cache.u_walk_way1.u_macro and u_walk.u_cache.u_walk_way0.read_data[0] at 202.692 120.984 um``
     - The abutted walk-cache ways, as above.
   * - slack
     - ``setup/func/SS: -0.003013 ns ... u_miss.fill_set[1]$_DFF_P_/QN to u_way0.u_macro/we_in``; ``hold/func/FF: -0.008447 ns ... to u_replace.g_set[140].order[0]$_DFFE_PP_/SI, 17 of 21882 endpoints``; ``hold/shift/SS: -0.004115 ns, m_axi_rresp[1] to u_walk.beat_error$_DFF_P_/D``; ``hold/shift/TT: -0.003228 ns, scan_in[15] to u_cfg.u_port.s_axil_bvalid$_SDFF_PP0_/SI``; ``hold/shift/FF: -0.008447 ns, 38 endpoints``
     - No repair after detailed routing, and the flow times the func mode only.
   * - electrical
     - ``slew/func/SS: 5 pins over; worst _64734_/A 0.3234 ns (at most 0.32)``
     - No slew repair on the extracted wires.
   * - record
     - ``runs/signoff.csv has no row for iommu``
     - No run had been recorded.

Figures from the same report: 60,890 placed cells, die 216.864 x 144.720 um, 521,428 um of wire (M7 938 um), 698,779 vias, clock-pin slew 38.7 ps, port skew 25.0 ps, setup slack +184 ps at TT and +252 ps at FF, and shift-mode setup slack above 7.4 ns at every corner. The drc check ran the deck on 66 of the die's 330 windows.

What followed
-------------

The nets of the clock stage now have names of their own (``clknet_split_N``, ``*_long``, ``*_pin``, ``*_net``). Two ECO stages follow the finish: ``flow/9_1_shift_hold.tcl`` repairs hold under the shift constraints, and ``flow/9_eco.tcl`` repairs slew, hold and setup on the extracted database, reroutes and streams ``9_eco.gds``, which sign-off now judges. The abutted ways are the subject of run 011.
