009 Clock tree and global route
===============================

``make global_route`` built the clock trees on the placement of run 007, repaired setup and hold at the slow and fast corners, and routed globally with layer adjustments taken from the congestion map of a first trial route (see the comment in ``flow/7_1_global_route.tcl``). The trial with the platform's flat 0.25 had overflowed only on M2 and M3 in the pin channels of the ways and the descriptor table. With M2 at 0.50 and M3 at 0.30 the route had no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          3506397        894939           25.52%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 645098 um

The trees were built below the clock multiplexers, with the SRAM clock pins hung on the register tree after it, so that the macros are clocked 5 to 24 ps ahead of the mean register arrival:

.. code-block:: text

   flow: 6_cts core_clk slow   10405 registers  latency  298.4  350.1  369.0 ps  skew  70.7 ps  port window  18.9 ps (1251 registers)
   flow: 6_cts cfg_clk  slow     103 registers  latency  347.2  352.6  369.0 ps  skew  21.8 ps  port window  16.5 ps (103 registers)
   flow: 6_cts worst clock pin slew at the typical corner 39.0 ps (limit 60 ps)

Setup repair after global route stopped 15 ps short. The worst endpoints are clock-gate enables of the pending entries, which are checked against the early gated clock:

.. code-block:: text

   final | ... | -15.659 | -89874.1 | -71.4 | 19 | u_pending.g_entry\[19\].u_gate.u_icg/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 402 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (run 007)
     - Clock tree
     - Global route
   * - Setup WNS / TNS, slow (ps)
     - -2.8 / -3.6 (ideal clocks)
     - -36.1 / -1,598
     - -15.2 / -65.8
   * - Hold WNS, fast (ps)
     -
     - +4.2
     - +2.6
   * - Cells, with taps
     - 58,820
     - 65,204
     - 65,610
   * - SLVT share
     - 1.5%
     - 4.6%
     - 5.1%

The figures use the placement and global-route parasitic estimates. Detailed routing, extraction and sign-off were not run on this database in this record. The pending-entry gate enables are the next paths to fix, either by moving the enable register or by clocking those gates later.
