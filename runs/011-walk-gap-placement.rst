011 Gap between the walk-cache ways
===================================

To mend the spacing marker of run 010, the lower walk-cache way was placed below the upper one with a gap, and the flow was run again from the floorplan (``make place``, then ``make detail_place``, and for the first gap also ``make cts`` and part of ``make global_route``). Nothing else changed.

.. list-table::
   :header-rows: 1

   * - Gap
     - Global placement, setup WNS / TNS (ps)
     - After repair (5_3)
     - Detailed placement (5_place)
     - Clock tree, after repair
   * - none (run 007)
     - -160.3 / -252,207
     - -3.5 / -6.2
     - -2.8 / -3.6
     - -36.1 / -1,598 (run 009)
   * - 0.54 um
     - -245.1 / -364,092
     - -36.2 / -5,997
     - -43.2 / -7,653
     - -90.0 / -133,354
   * - 48 nm (one M4 pitch)
     - -224.3 / -389,260
     - -43.5 / -9,572
     - -42.7 / -8,818
     - not run

All figures are at the slow corner, with ideal clocks up to detailed placement. With either gap the worst paths run from the read data of ``u_way0`` through the tag compare and the hit logic into the counts of the miss contexts (``u_miss.g_context[*].count``), for example:

.. code-block:: text

   u_way0.u_macro/rd_out[11] (fakeram_256x128)   239.8  239.8
   ... 22 cells ...
   u_miss.g_context[0].count[5]$_SDFF_PP0_/D             989.9
   slack (VIOLATED)                                       -42.7

The gap itself moves no logic. It changes the macro outline that the global placer sees by 48 nm or 0.54 um, and the placement that results is a different one, 40 ps slower on that path. The placement of run 007 is therefore a fortunate one, and the path from the ways to the miss contexts is the one that decides it. The ways stay abutted in the committed floorplan, the marker stays open in ``signoff/pending``, and the gap returns once that path has margin (by the macro clock offset or by the logic between the hit and the counts).
