018 Release 1.1: single-pass build and sign-off
================================================

This is the build that release 1.1 is recorded from. ``make signoff`` ran once, start to end, in a clean clone of commit 1470536 (which holds the fixed order of the SRAM derate lines of f491665, and after it only the record of run 017 and documents) with ``build/`` linked to an empty cache folder, 8 threads for every OpenROAD stage, on the 15-core machine of runs 016 and 017. Nothing else ran on the machine during the build. ``signoff run signoff/iommu.toml --release`` followed on the same build, with nothing changed in between.

The build
---------

``make signoff`` ran from 12:20:49 to the GDS at 14:07:33 (6,404 s), and ended at 14:34:21 with exit status 0: 8,012 s in all. The stage times are those of the stage databases in the build folder.

.. list-table:: Stage times of run 018 (single pass, 8 threads, 15 cores), with run 017 for comparison
   :header-rows: 1

   * - Stage
     - Run 018 (s)
     - Run 017 (s)
   * - Platform and synthesis
     - 151
     - 151
   * - Floorplan, scan insertion, power grid
     - 14, 15, 55
     - 14, 16, 49
   * - Global placement, scan chains, repair, detailed placement
     - 349, 21, 280, 30
     - 355, 15, 246, 28
   * - Clock tree
     - 2,101
     - 2,134
   * - Global route
     - 533
     - 628
   * - Detailed route
     - 1,106
     - 1,243
   * - Finish (fill, extraction)
     - 105
     - 123
   * - Shift-mode hold repair
     - 254
     - 284
   * - ECO and GDS
     - 1,255 and 135
     - 1,418 and 174
   * - Views (``make views``)
     - 551, of which 535 for the six modes and corners side by side
     - 760
   * - Sign-off run (``--record``)
     - 881
     - 1,186
   * - Project checks (model check, floorplan, cells, scan shift simulation)
     - 176, of which 59 for the model check
     - 214
   * - ``make signoff`` in all
     - 8,012
     - 9,047

The netlist and DEF of ``9_eco`` are identical byte for byte to those of runs 016 and 017, so the layout did not change.

Verdict of ``make signoff``
---------------------------

An excerpt of the output of ``make signoff``; the 26 checks left out of it passed too (the whole output is about 11,000 lines).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      20 of 20 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  slack        36 of 36 items passed, 302 s
   PASS  faults       2 of 2 items passed, 112 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=67.612 period_ns=1 setup_slack_ns=0.016156 hold_slack_ns=0.00647 timed_endpoints=44114 ...
   SIGNOFF PASS iommu: 30 passed; not applicable: frozen, antenna, levels, record

   check_model: took 59 s      (12 of 12 mode, corner and case comparisons pass)
   check_floorplan: 9 passed, 0 failed
   check_cells: 3 passed, 0 failed
   scan: PASS
   make signoff rc=0 took 8012 s

The twenty committed views (twelve libraries, six SDCs, the LEF and the notes) equalled the rebuilt ones byte for byte. ``runs/signoff.csv`` as rewritten by the run equals the committed file. The figures equal those of runs 016 and 017: setup +16.2 / +151.3 / +218.1 ps at slow, typical and fast, hold +6.5 ps worst, drop 2.38%, power 67.6 mW, 61,952 placed standard cells. The model check printed the same lines as in run 017: the widest difference between model and flat slack is 3.59 ps (func, typical, setup of ``rsp_tag[7]`` with the SDC's ``BUFx2``), and both faults (``dropped_arc`` and ``late_output_hold``) were caught.

The release run
---------------

``signoff run signoff/iommu.toml --release`` ran on the same build from 14:34:21 to 14:48:16 (841 s), with the clone and its build folder as ``make signoff`` left them. An excerpt; the 25 checks left out of it passed too:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      20 of 20 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  slack        36 of 36 items passed, 309 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 116 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS iommu: 31 passed; not applicable: frozen, antenna, levels
   release rc=0 took 841 s

No check failed and ``signoff/pending`` is empty. The figures the release run printed are those of the ``make signoff`` run above, and ``record`` found each of the 15 figures equal to its value in ``runs/signoff.csv`` (15 items, plus one that no figure is missing from the file and one that every recorded figure was measured). Release 1.1 is recorded from this build and this verdict.

Machines
--------

The clock stage took 2,101 s here, 2,134 s in run 017 and 2,487 s in run 016 on this machine, and 5,632 s on another machine of the same kind, where a single pass of commit 505d9f9 took 17,893 s. Its late-clock step times its candidate registers one at a time on one thread, so it sets most of the spread; the README gives the run time as a range.
