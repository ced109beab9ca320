008 Scan enable tree
====================

A global route of the placement of run 007, made in a separate session with the platform's layer adjustment of 0.25, routed every net without overflow, but it named two nets of very high fanout:

.. code-block:: text

   [WARNING GRT-0281] Net core_clock has a large fanout of 4074 terminals.
   [WARNING GRT-0281] Net scan_en has a large fanout of 10665 terminals.
   Total          3622683        823533           22.73%             0 /  0 /  0

The clock is left to the clock tree stage. ``scan_en`` was unbuffered because the functional SDC holds it at 0, so repair saw no slew on it. In shift mode it switches and would break the capacitance and slew limits.

The first fix let ``scan_en`` switch in every stage. Timing-driven global placement then buffered it as a chain of more than 60 buffers in series, and repair could not undo that:

.. code-block:: text

      400.0  400.0 v input external delay
       39.1  439.1 v scan_en (in)
       50.9  490.1 v load_slew1753/Y (BUFx12f_ASAP7_75t_R)
       33.9  524.0 v load_slew1752/Y (BUFx12f_ASAP7_75t_R)
   ...
   flow: 5_place setup WNS -1025.9 ps, TNS -4738668.9 ps at the slow corner

The scan-chain stage now builds the tree itself by location, 24 loads to a leaf buffer and 12 buffers to each buffer above, and only then lets ``scan_en`` switch. Until global placement is done it stays at 0 as in the SDC.

.. code-block:: text

   flow: scan enable level 0 has 512 buffers
   flow: scan enable level 1 has 64 buffers
   flow: scan enable level 2 has 8 buffers

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scan_en`` held at 0 (run 007)
     - ``scan_en`` free in every stage
     - Own tree, free after it
   * - WNS after detailed placement (ps)
     - -2.8
     - -1025.9
     - -2.8
   * - TNS after detailed placement (ps)
     - -3.6
     - -4,738,669
     - -3.6
   * - Worst ``scan_en`` slack (ps)
     - not timed
     - about -1,000
     - +48.2 (cfg_clk), +66.0 (core_clk)
   * - Instances
     - 58,230
     - 59,347
     - 58,820
   * - Cell area (um2)
     - 8,245
     - 8,484
     - 8,315

The worst path is still the P1 path of run 007, from ``u_way0`` to a context ``count`` register. A fresh session on the final database found no slew, capacitance or fanout violator with ``report_check_types -violators``. The whole flow from the floorplan took 12 min 44 s. Hold in shift mode was not checked, since it needs the clock tree.

.. image:: 008-placement.png
