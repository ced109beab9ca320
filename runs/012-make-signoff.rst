012 make signoff: routed GDS and the whole sign-off run
=======================================================

``make signoff`` was run on a clean clone of the repository, with ``build/`` a link to an empty cache folder. On commit 976894f it built everything from the RTL to ``build/flow/9_eco.gds`` and ran sign-off and the project's checks in 6,170 s (1 h 43 min, 8 threads, 15 cores). That run's sign-off found the final netlist differing from synthesis at ``u_miss.fill_set[0]``, and every gate-level run of the final netlist failing, because the clock stage had moved that register, which sits behind a clock gate, onto an ungated tap. It also found the macros left PLACED by the shift-hold ECO and the fixed AXI4 attributes unlisted. Commit 47f47c6 mended all three, and ``make signoff`` in the same clone rebuilt from the clock tree stage and ran everything again. The figures below are from that second run, and the sign-off run was repeated on its database with the open items of ``signoff/pending`` listed (``signoff run signoff/iommu.toml --record``), which wrote ``runs/signoff.csv``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ps)
     - Hold WNS, fast (ps)
     - Run time (s)
   * - Clock tree (6_cts)
     - -36.1 / -1,593
     - +4.2
     - 806
   * - Global route (7_1), no overflow, 25.5% usage, 644,953 um
     - -18.4 / -85.6
     - +5.0
     - 571
   * - Detailed route (7_2), extracted, 1 router marker
     - -5.3 / -6.7
     - -9.9
     - 1,177
   * - Shift-mode hold repair (9_1), shift constraints
     - (setup above 7.4 ns)
     - -11.6 before, +5.0 after, 17 buffers
     - 100
   * - ECO (9_eco): 283 hold buffers, full reroute, extracted
     - -11.5 / -35.9
     - +0.9
     - 1,407

The ECO's repair reached +11.9 ps of setup on its own estimate, in which the nets of changed cells have no extracted wires, and the full reroute took that back to -11.5 ps. The final database has 65,917 cells (61,197 standard cells without taps and fillers), 5.2% SLVT, and the clock-pin slew at the typical corner is 38.7 ps.

Sign-off
--------

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  slack        34 of 36 items passed
           fail setup/func/SS: -0.011538 ns (at least 0), u_way0.u_macro/rd_out[38] to u_pending.g_entry[19].u_gate.u_icg/ENA; 6 of 21882 endpoints miss, by 0.0359 ns in all
           fail hold/shift/FF: -0.001059 ns (at least 0), s_axil_wdata[23] to u_cfg.u_port.request_data[23]$_DFF_P_/D; 4 of 21882 endpoints miss, by 0.002012 ns in all
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 3.5796 % (at most 3), 25.1 mV at u_walk.u_cache.u_walk_way0.u_macro (194.344, 131.376)
   FAIL  routing      6 of 7 items passed
           fail rules/Metal_Spacing/M4: 1 ... inst:u_walk.u_cache.u_walk_way1.u_macro and u_walk.u_cache.u_walk_way0.read_data[0] at 202.692 120.984 um
   SIGNOFF FAIL iommu (not signed off): 25 passed; failed: routing, ir, slack

With those three checks' items in ``signoff/pending``, the repeated run (946 s) ended:

.. code-block:: text

   SIGNOFF OPEN iommu (not signed off): 25 passed; open: routing, ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record Other figures of the report: VDD drop 2.73% (19.1 mV), 66.05 mW on the workload at the typical corner, setup slack +173 ps at TT and +249 ps at FF, hold +0.9 ps at FF in func mode, clock skew 69 ps, port skew 24.4 ps, clock slew 38.7 ps, 521,430 um of wire (951 um on M7), 700,382 vias, no shape above M7. The drc check ran the deck on 66 of the die's 330 windows.

The project's checks in the same run: ``checks/check_floorplan.py`` 9 of 9 (utilization 51.47% at the floorplan, M6 15.7% and M7 28.6% strap shares, pins in order on M5, macros fixed), ``checks/check_cells.py`` 3 of 3 (61,197 standard cells, +9.3% on the 56,000 planned, 5.6% SLVT, 10,508 scan flops on chains), scan shift simulation of all 16 chains on the final netlist passed, and ``checks/check_layers.py`` found no shape on M8, M9, V7 or V8 in the GDS.

The worst setup path, from ``build/flow/reports/9_eco_setup.rpt``:

.. code-block:: text

   Startpoint: u_way0.u_macro (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_pending.g_entry[19].u_gate.u_icg
                         334.0  334.0   clock network delay (propagated)
        1    2.7    8.0  239.8  573.8 v u_way0.u_macro/rd_out[38] (fakeram_256x128)
        ... tag compare, hit and pending-entry select, 23 cells ...
                         226.1 1226.1   clock network delay (propagated)
                                -11.5   slack (VIOLATED)

.. image:: 012-routed.png
