007 Setup margin in repair
==========================

Run 005 ended 1.6 ps short of setup after detailed placement, because legalization gave back a little of what repair had won. Repair now works to a 10 ps margin, keeps the last-gasp pass and may take up to 30 passes. Between the runs the RTL also changed (``iommu_respond``), and the worst path moved to the P1 path from a way's read data to the ``count`` register of a miss context:

.. code-block:: text

   Startpoint: u_way0.u_macro (rising edge-triggered flip-flop clocked by core_clk)
      0.0    0.0 ^ u_way0.u_macro/clk (fakeram_256x128)
    239.8  239.8 ^ u_way0.u_macro/rd_out[38] (fakeram_256x128)
     25.3  265.1 v _68030_/Y (XOR2x2_ASAP7_75t_SL)
   ...
      0.0  958.6 ^ u_miss.g_context[12].count[4]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                  -11.5   slack (VIOLATED)

   [WARNING RSZ-0062] Unable to repair all setup violations.

The macro's clock-to-output time (218 ps in the typical view, 240 ps with the 10% derate) leaves about 710 ps for the tag compare, the context match and the count update, and repair has already moved most of that path to SLVT. Closing it is a matter for the RTL or for the clock tree, which can clock the ways early. The interface allows a hit latency of 6 cycles, one more than the design uses, so a register on the SRAM-to-logic path remains possible.

.. list-table::
   :header-rows: 1

   * - Figure
     - No margin, 10 passes (RTL of run 005)
     - 10 ps margin, 10 passes, no last gasp
     - 10 ps margin, 10 passes
     - 10 ps margin, 30 passes
   * - WNS after repair (ps)
     - +1.4
     - -11.9
     - -10.2
     - -3.5
   * - WNS after detailed placement (ps)
     - -1.6
     - -11.5
     - -9.6
     - -2.8
   * - TNS after detailed placement (ps)
     - -3.3
     - -38.8
     - -25.2
     - -3.6
   * - Instances
     - 58,465
     - 58,248
     - 58,248
     - 58,230
   * - SLVT cells
     - 838 (1.4%)
     - 1,147 (2.0%)
     - 1,013 (1.7%)
     - 908 (1.6%)
   * - Repair time (s)
     - 295
     - 182
     - 196
     - 185

A second ``repair_timing`` call on the repaired database of the second column brought the worst slack from -11.9 ps to -3.1 ps in 16 s, with 77 more cells moved to SLVT. Repair was therefore stopping on its pass limit and not for want of moves, and 30 passes gave nearly the same result in one call, in less time. The last three columns share the later RTL. A fresh session on the final database read the same -2.8 ps and -3.6 ps. The figures use ideal clocks and placement parasitics at the slow corner.

During these runs another make run used the same build folder, and one repair stage read a scan-chain database that was replaced while it ran. The flow now takes a lock on ``build/flow/.lock`` around each stage, and the stage stamps of the mixed run were deleted before the runs above.
