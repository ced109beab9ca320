016 Closing build
=================

This is the build of release 1.0. ``make signoff`` ran in a clean clone of commit 02e788b with ``build/`` linked to an empty cache folder, 8 threads for every OpenROAD stage. It carried every change of runs 013 to 015: the frozen outline as fixed figures, the walk-cache ways one M4 pitch apart, the seven VSS straps over the walk cache, the scan chains ordered by clock gate, the late clocks of the clock stage with a 20 ps margin, the 10 ps margin of the global route's repair, ``scan_en`` free in the shift-mode hold repair and an 8 ps hold margin in the ECO. The build took 8,526 s, of which the clock stage took 2,487 s, most of it in the late-clock step, which times 2,000 candidate registers one by one.

Before its sign-off step the clone was brought forward to commit fba9d02, which touched no stage input except the RTL file of the walk arbiter (the rotation assertion, left out of synthesis). The synthesis that the next make run repeated wrote a ``1_synth.v`` and ``1_synth.odb`` identical byte for byte to this build's, so no later stage ran again for it.

Stages
------

.. list-table:: Setup at the slow corner, hold at the fast corner (func), from the stage logs
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Note
   * - Detailed placement
     - -43.1 / -5,576
     -
     - ideal clocks; the walk-cache gap moved the placement as in run 011
   * - Clock tree, before repair
     - -103.4 / -15,887
     - -61.0
     -
   * - Clock tree
     - -22.1 / -186
     - +4.3
     - 79 clock gates and 1,041 of 1,999 registers clocked late
   * - Global route
     - +2.5 / 0
     - +5.0
     - no overflow, 25.8% of the resources
   * - Detailed route
     - -3.0 / -3.0
     - -9.9
     - 0 router markers
   * - Shift-mode hold repair
     -
     - shift -9.9 to +5.0
     - ``scan_en`` free, so gated registers are timed
   * - ECO
     - +21.1 / 0
     - +5.9
     - 0 router markers, 66,471 cells

The walk-cache gap ended the M4 marker of run 012: the detailed route and the ECO left no marker. The global route met setup with no overflow, so the detailed route was started as planned.

First sign-off
--------------

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 539 s
           fail slew/func/SS: 29 pins over; worst _95090_/A 0.9657 ns (at most 0.32), _95089_/A 0.9656 ns (at most 0.32)
   FAIL  slack        36 of 38 items passed, 546 s
           fail pending/setup/func/SS: nothing fails under the pending row iommu:slack:setup/func/SS: remove the row
   FAIL  ir           2 of 3 items passed, 753 s
           fail pending/drop/VSS: nothing fails under the pending row iommu:ir:drop/VSS: remove the row
   FAIL  routing      7 of 8 items passed, 835 s
           fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row iommu:routing:rules/Metal_Spacing/M4: remove the row
   ERROR faults       0 of 1 items passed, 3 s
           error dropped_arc: the command fails without the fault
   SIGNOFF FAIL iommu (not signed off): 24 passed; failed: routing, ir, slack, electrical, faults

Setup (+21.1 ps at the slow corner), hold (+5.9 ps at the fast corner in both modes), the drop (VDD 2.29%, VSS 2.38%) and routing (no rule violation) all passed, so every pending row of run 012 was removed. Two real misses were left. One TIELO cell drove 198 pins, the unused write-data bits of the four cache ways and two constant output buffers, over a long net, and 29 of them saw 0.97 ns of slew against the 0.32 ns limit. The ECO stage now runs ``repair_tie_fanout`` before its repairs, which gave 203 tie cells of fanout one. The fault ``dropped_arc`` was run on a clean copy first, where its separate model folder did not exist, so its command failed without the fault. It now edits the built typical model in place, and ``make check-model`` passes on a clean copy and fails with the arc missing on the planted one. The project's own checks all passed: floorplan 9 of 9, cells 3 of 3 (61,751 standard cells), the scan shift simulation of 16 chains and the timing-model check at three corners (worst difference 2.04 ps).

Second sign-off
---------------

With commit 12fed4f pulled into the clone, ``make signoff`` ran again in the same build folder. Only the ECO stage and the steps after it ran, since no other stage's inputs had changed.

.. list-table:: Sign-off of release 1.0 (second run, commit 12fed4f)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow / typical / fast (func)
     - +16.2 / +151.3 / +218.1 ps, estimate
   * - Hold slack, worst (fast corner, func and shift)
     - +6.5 ps, estimate
   * - Static drop, VDD / VSS
     - 2.29% / 2.38%, estimate
   * - Clock-pin slew, typical / port skew core_clk, slow
     - 41.2 ps / 37.3 ps (limits 60 and 50 ps)
   * - Router markers, DRC deck violations
     - 0, 0
   * - Placed standard cells, SLVT share
     - 61,952 (+6.8% on the 58,000 planned), 10.0%
   * - Power, workload, typical
     - 67.6 mW, estimate
   * - ECO stage
     - +16.2 ps setup, +6.5 ps hold, 0 markers, 203 tie cells

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 355 s
   PASS  slack        36 of 36 items passed, 362 s
   PASS  ir           2 of 2 items passed, 725 s
   PASS  routing      7 of 7 items passed, 848 s
   PASS  faults       1 of 1 items passed, 8 s
   SIGNOFF PASS iommu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's checks passed as well: the timing models within 2.04 ps of the flat timing at three corners, the floorplan 9 of 9, the cells 3 of 3 and the scan shift simulation of 16 chains. This make run took 3,036 s.

Views and release run
---------------------

The views that this build wrote were committed (commit be7e9d5), and ``[[rebuilt]]`` entries hold them equal to what ``make views`` rebuilds. A whole sign-off run on the same build with ``--record`` then wrote ``runs/signoff.csv``, and a run with ``--release`` applied the release bars:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  faults       1 of 1 items passed, 9 s
   SIGNOFF PASS iommu: 30 passed; not applicable: frozen, antenna, levels, record

   (--release)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS iommu: 31 passed; not applicable: frozen, antenna, levels

The two runs took 1,557 s and 1,494 s, side by side.

Notes: sign-off judged the DRC deck on 66 of the die's 330 windows, as it draws them, and set aside 33,090 markers in 15 rules that stock blocks also break. The timing rests on typical-only SRAM views and the drop and power on the specification's macro power estimates, so those figures are estimates. The gap between the walk-cache macros moved the placement as in run 011 (-43.1 ps at placement), and the late clocks and the repairs took it back, so the margin that placement carries is in the clock stage's 20 ps rather than in the placement itself.

.. image:: 016-routed.png
