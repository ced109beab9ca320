005 Repair and detailed placement
=================================

``make detail_place`` ran port buffering, ``repair_design`` and setup repair on the placement of run 003, and then detailed placement. Repair closed setup at the slow corner in 295 s, with 940 cells moved to SLVT and 362 sized up:

.. code-block:: text

   [INFO RSZ-0094] Found 2442 endpoints with setup violations.
          0* | ... |    +0.0% | -212.604 |   -56583.8 |  -397871.2 |   2442 | u_replace.g_set\[255\].order\[2\]
       final | ... |    +0.2% |    1.368 |   -50900.0 |        0.0 |      0 | u_replace.g_set\[232\].order\[1\]
   [INFO RSZ-0051] Resized 1302 instances: 362 up, 0 up match, 0 down, 940 VT

The first detailed placement then failed on 873 cells, all in the channels between ``u_way1`` and ``u_way2`` and between ``u_way3`` and the descriptor table:

.. code-block:: text

   Total Placement Failures:        873
   [ERROR DPL-0036] Detailed placement failed.

The detailed placer takes the half-density blockages in front of the macro pins as hard, so the 21 um channel between the pairs kept only 1.4 um of legal rows. The blockages exist only to steer global placement, so the detailed placement stage now removes them first. The rerun legalized every cell with an average move of 0.2 um and a largest move of 22.2 um, and mirroring then cut the wire length by 1.4%.

.. list-table::
   :header-rows: 1

   * - Figure
     - After global placement
     - After repair
     - After detailed placement
   * - Instances (with 4,720 taps and 8 macros)
     - 57,821
     - 58,465
     - 58,465
   * - Cell area (um2)
     - 8,216
     - 8,291
     - 8,291
   * - Utilization of the core
     - 54.7%
     - 54.9%
     - 54.9%
   * - Setup WNS, slow corner (ps)
     - -202.2
     - +1.4
     - -1.6
   * - Setup TNS, slow corner (ps)
     - -372,644
     - 0
     - -3.3
   * - SLVT cells
     - 0
     - 
     - 838 (1.4%)

The worst paths after detailed placement all start at ``u_lookup.set_index`` and end in the per-set replacement state of ``u_replace``:

.. code-block:: text

   u_replace.g_set[104].order[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  950.9  952.5   -1.6 (VIOLATED)
   u_replace.g_set[104].valid[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  951.3  952.3   -0.9 (VIOLATED)
   u_replace.g_set[104].order[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  951.6  952.2   -0.6 (VIOLATED)
   u_replace.g_set[104].valid[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  950.9  951.2   -0.2 (VIOLATED)

The path fans ``set_index`` out through four buffer levels to 256 sets and then passes about 20 gates. The SRAM read paths have slack: from ``u_way0`` 21.3 ps, from the descriptor table 2.1 ps and from the routing table 15.2 ps. The cfg_clk group is led by ``core_rst_n`` into ``s_axil_rdata`` with 9.6 ps.

All figures use ideal clocks and placement parasitics at the slow corner. Hold, the fast corner and the shift mode were not checked, because they need the clock tree of the next stage. The whole flow took 13 min 56 s from the floorplan, on a machine shared with other jobs.
