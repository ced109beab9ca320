003 Global placement and ABC buffers
====================================

The first ``make place`` removed the ABC buffers in the floorplan stage and then ran timing-driven global placement. It reached ``5_2_scan_chains.odb``, but global placement alone took 655 s and ended on a divergence:

.. code-block:: text

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter:  408 overflow: 0.163 HPWL: 403921906
   flow: wrote /work/main/build/flow/5_1_global_place.odb after 655 s

A separate session on the same power-grid database ran plain global placement and then ``repair_design`` to find the cost. Placement took 63 s, and ``repair_design`` took 599 s. It rebuilt the high-fanout nets that the ABC buffers had served as chains of up to 13 ``BUFx16f`` in series:

.. code-block:: text

   Startpoint: u_miss.fill_set[0]$_DFF_P_
        14   20.1   78.8   77.4   77.4 ^ u_miss.fill_set[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
        23   29.8   42.8   53.2  130.6 ^ wire3043/Y (BUFx16f_ASAP7_75t_R)
        35   35.1   47.5   69.9  200.5 ^ wire3042/Y (BUFx16f_ASAP7_75t_R)
   ...
                                 -1420.5   slack (VIOLATED)

With the ABC buffers kept, the same two steps took 36 s and 25 s, and the worst slack before timing repair was -616 ps instead of -1420 ps. The floorplan stage no longer removes them.

The first run also showed a fault in the scan stitching. Buffer removal had merged every constant output onto one tie net, so the buffer that the stitching put on ``scan_out[15]`` drove 212 loads, among them ``m_axi_araddr[0]``:

.. code-block:: text

     212 1345.2  622.9  693.7 ^ scan_out_buffer_15/Y (BUFx2_ASAP7_75t_L)
                4998.2 5691.9 ^ m_axi_araddr[0] (out)
                        -5166.9   slack (VIOLATED)

The stitching now takes each ``scan_out`` port off its tie net, removes the tie cell only when nothing else uses it, and connects the port to the last QN of its chain. Port buffering in the repair stage adds the output buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - ABC buffers removed
     - ABC buffers kept
   * - Netlist
     - 62,391 cells, 24 contexts
     - 54,057 cells, 16 contexts
   * - Die (um)
     - 220.320 x 146.880
     - 216.864 x 144.720
   * - Global placement stage
     - 655 s, overflow 0.163 after divergence
     - 397 s, overflow 0.099
   * - Worst slack after global placement
     - -5167 ps (stitching fault)
     - -202 ps
   * - Total negative slack after global placement
     - 
     - -372,644 ps
   * - ``make place`` from synthesis
     - 16 min 35 s
     - 11 min 39 s

The two runs also differ in RTL, because ``MISS_CONTEXTS`` went from 24 to 16 between them, so the runtimes compare the flows only roughly. The power grid took 15.7% of the M6 tracks and 28.6% of the M7 tracks, and ``check_power_grid`` found both nets whole. Setup slack after global placement is measured with ideal clocks and placement parasitics.
