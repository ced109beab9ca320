002 First synthesis and flavour choice
======================================

``make synth`` ran ORFS synthesis at the slow corner (``CORNER = WC``) on the derived platform, flat, with an empty adder map, ``SYNTH_ARGS = -noabc`` and ``DFFHQx4`` in ``DONT_USE_CELLS``. Every flip-flop mapped to ``DFFHQNx1``, as the scan swap needs.

The first run let ABC choose from all three flavours (``ASAP7_USE_VT = LVT RVT SLVT``). ABC met its own 1000 ps target on most cones and then recovered area. The flavours have equal areas, so it settled on RVT for two thirds of the cells:

.. code-block:: text

       61819 1.63E+04 cells
       12199 3.56E+03   DFFHQNx1_ASAP7_75t_L
        5562  486.564   NAND2x1_ASAP7_75t_R
        4329  504.935   OA211x2_ASAP7_75t_R
        2944  214.618   BUFx2_ASAP7_75t_SL

The fix keeps all three libraries loaded, because the clock multiplexers and clock gates are RVT instances in the RTL, and adds ``*_ASAP7_75t_R`` and ``*_ASAP7_75t_SL`` to the synthesis ``DONT_USE_CELLS``. Logic is then LVT, and repair can move critical cells to SLVT later under the 25% limit.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Area (um2)
     - LVT
     - RVT
     - SLVT
     - Flip-flops
     - ABC buffers
   * - All flavours
     - 61,819
     - 16,342
     - 13,193
     - 39,902
     - 8,716
     - 12,199
     - 5,101
   * - LVT only
     - 61,355
     - 16,296
     - 61,156
     - 191
     - 0
     - 12,246
     - 5,374
   * - LVT only, later RTL
     - 62,391
     - 16,376
     - 62,191
     - 192
     - 0
     - 12,282
     - 5,451
   * - LVT only, ``MISS_CONTEXTS = 16``
     - 53,508
     - 15,101
     - 
     - 
     - 
     - 10,500
     - 4,441
   * - LVT only, RTL with 16 contexts by default
     - 54,057
     - 15,196
     - 
     - 
     - 
     - 10,508
     - 5,226

Areas include the eight macros (8,096 um2). Each run took about 3.5 minutes, nearly all of it in ABC.

Without its ABC buffers the 24-context netlist had 56,940 instances and 8,064 um2 of cells, against about 42,500 cells planned (run 003 explains why the buffers are now kept). Its flip-flops by unit were:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
   * - ``u_walk``
     - 3,210
   * - ``u_miss``
     - 2,764
   * - ``u_pending``
     - 2,061
   * - ``u_replace``
     - 1,792
   * - ``u_intake``
     - 821
   * - ``u_lookup``
     - 691
   * - ``u_respond``
     - 533
   * - ``u_cfg``
     - 327
   * - ``u_inval``
     - 77

Eight miss contexts cost about 8,900 cells and 1,280 um2, so one context is about 1,100 cells. Even 16 contexts, the lowest allowed, do not come down to 48,000 placed instances: the placed design of run 005 has 58,465 instances, 4,720 of them taps, before the clock tree and the hold buffers are added. The ``MISS_CONTEXTS = 16`` figure came from a run whose walk cache RTL was one revision older, so it is an estimate to within a few hundred cells. The RTL has since been set to 16 contexts by default, and its synthesis gave 54,057 cells.
