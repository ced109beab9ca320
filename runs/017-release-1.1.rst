017 Release 1.1: timing models and constraints for chip integration
====================================================================

Release 1.1 keeps the layout of release 1.0 and replaces its timing models and constraints. ``make signoff`` ran once, start to end, in a clean clone of commit 943535d with ``build/`` linked to an empty cache folder, 8 threads for every OpenROAD stage; ``signoff run signoff/iommu.toml --release`` followed on the same build. During the placement and clock stages a CI trial of the same commit ran beside it (``.ci/run`` on another clean clone, passed in 812 s), and a CI trial of f491665 (passed in 1,005 s) ran beside the views and release runs at the end.

What changed
------------

The release 1.0 models had three limits (Autunite-IOMMU integration notes of release 1.0): output arcs with the late clock-to-output delay alone, so that chip hold at the outputs was optimistic by up to 28.2 ps; input and clock arcs with the SDC's ``BUFx2`` delay inside; and no shift-mode model. Their check moved the flat output hold by the late-early spread before comparing, and the handed-over SDCs sourced the sign-off tool's helper from its installation.

* ``flow/10_views_model.tcl`` now writes, for each mode and corner, an early and a late library, characterized at the pin with the SDC's drivers and loads taken off, over 4 clock transitions by 7 data transitions or loads, with the block's derates inside. Input pins carry their port net's capacitance.
* ``flow/10_views_sdc.tcl`` writes each mode's SDC as sign-off reads it, one corner a session, with the chosen reference register named and nothing sourced.
* ``checks/check_model.tcl`` times the views flat in a plain ``sta`` session and the model pair on a top, compares the four slacks of every port without adjusting either side, in both modes at three corners, with the SDC's drivers and loads and with ``BUFx4`` and 4 fF.

Before the build, the views were made from the run 016 database (the same layout) and checked:

.. code-block:: text

   check_model: func typical:   most pessimistic   -3.59 ps  setup rise rsp_tag[7]   flat 446.80, model 443.21
   check_model: func typical:   most optimistic    +3.25 ps  hold  rise rsp_tag[7]   flat 103.97, model 107.21
   check_model: func typical: sdc case: pass, every slack within 5.0 ps of the flat timing
   check_model: shift slow:     most optimistic    +2.10 ps  hold  rise s_axil_awaddr[7]
   PASS  rebuilt      20 of 20 items passed, 3 s
   PASS  faults       2 of 2 items passed, 125 s

.. list-table:: Widest difference, model less flat slack (ps), views of the run 016 database
   :header-rows: 1

   * - Mode, corner
     - ``BUFx2``, 10 fF: most pessimistic / most optimistic
     - ``BUFx4``, 4 fF: most pessimistic / most optimistic
   * - func, slow
     - -2.90 / +2.60
     - -3.04 / +2.71
   * - func, typical
     - -3.59 / +3.25
     - -2.91 / +2.63
   * - func, fast
     - -3.47 / +3.04
     - -2.45 / +2.16
   * - shift, slow
     - -0.70 / +2.10
     - -0.92 / +1.48
   * - shift, typical
     - -0.78 / +1.54
     - -0.84 / +1.12
   * - shift, fast
     - -0.65 / +1.03
     - -0.63 / +0.76

In func mode every ``core_clk`` port moves together by about 3.3 ps with ``BUFx2``: the model holds the 10.3 fF ``core_clk`` port net as one lumped capacitance, into which the driver is slower than into the net's RC network in the flat timing, so the model clocks the block later. The shift mode, whose clock port net is short, shows what interpolation and the ideal characterization ramp leave: up to 2.1 ps.

The first check of the new models found three faults of its own making, each mended before the commit: ``sta`` crashed when a pin's arrival property started the first timing update (the check now times the whole design first); a second case in the same session added its budgets to the first ones, because ``write_sdc`` writes ``-add_delay`` (each case now has a session of its own); and ``xargs -I CASE`` replaced the ``CASE`` inside ``CHECK_CASE`` (the placeholder is now ``@CASE@``). The model writer's first draft took the launch edge of a path from its first point, which counts from the path's own cycle, so a ``core_rst_n`` path launched at 1,000 ps into ``cfg_clk`` gave a 1,092 ps setup constraint; it now takes the data delay between the path's first and last points.

The resolved SDCs name the same reference registers as sign-off's own written constraints (``effective.sdc``) of run 016 at all six modes and corners. Read in a plain ``sta`` session with ``iommu.v``, ``iommu.spef`` and the kit's Liberty as it stands, ``iommu_func_typical.sdc`` and ``iommu_shift_fast.sdc`` gave no warning or error of their own (the kit's libraries give their usual STA-1212 warnings):

.. code-block:: text

   plain: reading iommu_func_typical.sdc
   wns max 0.00
   worst slack min 10.06
   plain: reading iommu_shift_fast.sdc
   wns max 0.00
   worst slack min 7.05

With the kit's Liberty as it stands, the registers behind the clock gates go untimed in shift mode, so the shift figure covers fewer paths than sign-off's timing does.

The build
---------

The build ran from 09:03:59 to the GDS at 10:58:37 (6,878 s) and ``make signoff`` ended at 11:34:46, 9,047 s in all; the stage times are those of the stage databases. The clock stage took 2,134 s here against 2,487 s in run 016 and 5,632 s on another machine of the same kind, where a single pass of commit 505d9f9 took 17,893 s.

.. list-table:: Stage times of run 017 (single pass, 8 threads, 15 cores)
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Platform and synthesis
     - 151
   * - Floorplan, scan insertion, power grid
     - 14, 16, 49
   * - Global placement, scan chains, repair, detailed placement
     - 355, 15, 246, 28
   * - Clock tree
     - 2,134
   * - Global route
     - 628
   * - Detailed route
     - 1,243
   * - Finish (fill, extraction)
     - 123
   * - Shift-mode hold repair
     - 284
   * - ECO and GDS
     - 1,418 and 174
   * - Views (``make views``)
     - 760, of which 747 for the six modes and corners side by side
   * - Sign-off run and project checks
     - 1,186 (sign-off run), 214 (model check 77, floorplan, cells, scan shift simulation)

The netlist and DEF of ``9_eco`` are identical byte for byte to those of run 016, so the layout did not change (the GDS differs in its header dates only).

Verdict of the single pass
--------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  rebuilt      15 of 20 items passed, 4 s
           fail views/iommu_func_fast.sdc: differs from build/views/iommu_func_fast.sdc
           fail views/iommu_func_typical.sdc: differs from build/views/iommu_func_typical.sdc
           fail views/iommu_shift_fast.sdc: differs from build/views/iommu_shift_fast.sdc
           fail views/iommu_shift_slow.sdc: differs from build/views/iommu_shift_slow.sdc
           fail views/iommu_shift_typical.sdc: differs from build/views/iommu_shift_typical.sdc
   PASS  slack        36 of 36 items passed, 418 s
   PASS  faults       2 of 2 items passed, 152 s
   SIGNOFF FAIL iommu (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record

   check_model: took 77 s          (12 of 12 mode, corner and case comparisons pass)
   check_floorplan: 9 passed, 0 failed
   check_cells: 3 passed, 0 failed
   scan: PASS

Every check passed but one. The twelve libraries, the LEF, the notes and one SDC equalled the committed ones byte for byte; five SDCs held the same lines, but ``write_sdc`` had written the six SRAM derate lines (three macros, early and late) in another order than the session that wrote the committed files. The sign-off figures equal those of run 016 (setup +16.2 / +151.3 / +218.1 ps at slow, typical and fast, hold +6.5 ps worst at fast in both modes, drop 2.38%, power 67.6 mW, 61,952 placed cells), and ``runs/signoff.csv`` was left unchanged. So the single pass did not end ``SIGNOFF PASS``, and release 1.1 is not recorded from it.

Commit f491665 sorts each run of library-cell derate lines in the written SDC; two sessions for each of the six modes and corners on this build's database then wrote identical files, which hold the same lines as the build's, and these are committed. In the same clone, brought to f491665, ``make views`` ran again on the unchanged database, then ``signoff run signoff/iommu.toml --release``:

.. code-block:: text

   make views rc=0 took 688 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      20 of 20 items passed, 4 s
   PASS  slack        36 of 36 items passed
   PASS  faults       2 of 2 items passed, 153 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS iommu: 31 passed; not applicable: frozen, antenna, levels
   release rc=0 took 1111 s

All twenty committed views equalled the rebuilt ones byte for byte. This verdict is on a build that ran ``make views`` a second time in its folder, so it is not the single pass that the release asks for.

A single-pass clean ``make signoff`` of f491665 or later is still to be run; it is what release 1.1 is to be recorded from.

Run 018 is that run: a single pass of commit 1470536 ended ``SIGNOFF PASS``, and release 1.1 is recorded from it.
