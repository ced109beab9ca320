013 Static drop at the walk cache
=================================

Sign-off of run 012 found a VSS drop of 3.58% (25.1 mV) against the specification's 3%, worst at ``u_walk.u_cache.u_walk_way0.u_macro``, with VDD at 2.73%. The power grid stage now adds M7 VSS straps over the walk cache, which brings the worst VSS drop to 2.36%. Every figure below comes from our own ``analyze_power_grid`` runs, not from sign-off.

Footing
-------

The drop was computed by OpenROAD ``analyze_power_grid`` on a copy of ``build/flow/9_eco.odb``, one rail at a time. Each instance was given its power from sign-off's workload analysis of run 012 at the typical corner, and each macro also got the specification's estimate (4 mW per 256x128, 1.5 mW per 128x64, 1.2 mW per 256x32), 66.05 mW in all. Sheet resistances are the platform's ``set_layer_rc`` values times each layer's minimum width, and via resistances are taken as given there. The M7 supply pins were turned into plain straps, and a 0.544 um square source was put on each point of the ``[power]`` list. On this footing the run 012 grid gives exactly sign-off's 3.58% and 2.73%, so no calibration was needed.

For the new grid, the supply shapes were stripped from the copy and ``flow/4_pdn.tcl`` was run on it, so cells, routing and power stay those of run 012. The unchanged script rebuilt the run 012 shapes exactly on that copy, which confirms the method.

Cause
-----

The two walk-cache macros (4.32 mW each on this footing, about 12 mA together) fill the north-east corner from x 186.0 to 202.7 um and y 99.4 to 142.6 um. The nearest VSS pads are in the column at x 183.16 um, and the one at y 109.86 um covers the M7 straps at 178.16, 183.16 and 188.16 um. No VSS pad lies east of that column or north of that row. The core M6 and M7 straps cross the macros, and only the core M5 straps stop at the halo. Over the walk cache the VSS bars reach the 16 macro-grid M5 straps through 424 V4 vias, the core M6 straps through 56 V5 vias, and three M7 straps (187.89, 192.89 and 197.89 um) through 24 V6 vias. The ground current of the upper way must therefore run about 21 um down M7 and up to 15 um west along M6 to reach the pad.

In the map, cells beside the pad are at 5.7 mV, cells at (200, 110) um at 17 mV, cells in the corner at 23.7 mV, and the upper macro at 25.1 mV. Only about 4 mV is lost inside the macro grid, so more M5 over the macros cannot fix the drop on its own.

Fix
---

The core grid gets one more VSS strap on M7 midway between each pair of core straps across the walk cache, seven straps from x 186.91 to 201.91 um over the whole core height. Their offset and number are derived from the outline of the ``fakeram7_128x64`` instances. Over the macros the V6 vias on VSS go from 24 to 80. The straps at 186.91 and 189.41 um lie under the VSS pads of the x 183.16 um column, so ``flow/backend_bumps.tcl`` gives each of those three pads five source points, and VSS has 42 points instead of 36. The VDD points do not change.

.. list-table::
   :header-rows: 1

   * - Grid
     - M6 / M7 strap share
     - VSS drop
     - VDD drop
   * - Run 012
     - 15.7% / 28.6%
     - 3.58% (25.1 mV)
     - 2.73% (19.1 mV)
   * - Walk cache straps, sources from the new grid
     - 15.7% / 31.0%
     - 2.36% (16.5 mV)
     - 2.73% (19.1 mV)
   * - Walk cache straps, run 012 sources
     - 15.7% / 31.0%
     - 2.80% (19.6 mV)
     - 2.73% (19.1 mV)

The following variants were tried and not kept:

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
   * - Macro-grid M5 at 1.08 um pitch
     - VSS 3.43%
   * - Macro-grid M5, 0.408 um wide at 1.08 um pitch
     - VSS 3.22%
   * - Macro-grid M6 at 2.7 um pitch
     - 23.3% of M6 tracks, over the limit
   * - Macro-grid M7
     - pdngen removes the core M7 over the macros and halo, and cuts the straps that carry source points
   * - Walk cache straps and the wide macro-grid M5
     - VSS 2.17%, or 2.62% with the run 012 sources, but it takes M5 tracks over the macros that carry 900 um of run 012 signal wiring

The stage run on a copy of ``build/flow/3_scan.odb`` printed:

.. code-block:: text

   flow: 7 VSS straps over the walk cache from x 186.91 um
   flow: straps take 15.7% of M6 tracks (limit 20%) and 31.0% of M7 tracks (limit 35%)
   flow: every supply pin is on VDD or VSS
   flow: every supply pin is connected and both grids are whole

Routing resources
-----------------

No shape is added on M1 to M6, so pin access and the M4 escapes in the pin channel east of the walk cache (x 202.7 to 214.7 um) are untouched. The east edge of the easternmost new strap is at x 202.18 um, inside the macro outline. The straps take 2.4% more of the M7 tracks. In run 012, 11 signal segments on M7 (163 um of the 951 um of M7 wiring) lie on or beside the new straps and must be routed again. One of them is the M7 escape at x 197.2 um near the south edge, where the ``m_axi_rdata`` pins sit on M5.

Open items
----------

The worst VDD drop, 2.73%, is at ``clkbuf_1_0_0_core_clock_regs`` (90.5, 57.5) um under the cache ways and is not changed. The ``[power]`` list of the sign-off configuration must be written again from ``flow/backend_bumps.tcl``, otherwise sign-off sees 2.80%. The flow was not run past the power grid with the change, so timing, routing and sign-off of the new grid are unchecked.

The maps show the worst drop of the cells in each 1 um square, and each macro in the colour of its own drop, on one scale from 0 to 25.2 mV.

.. image:: 013-ir-before.png

.. image:: 013-ir-after.png
