006 CI placement from an empty build folder
===========================================

``make place`` was run with ``FLOW_BUILD=build/flow/ci_check``, an empty folder, on the RTL with 16 contexts. Only the derived platform already existed, and rebuilding it takes about a second. The run reached the stitched placement in 10 min 11 s with 8 OpenROAD threads, on a machine shared with other jobs:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Yosys and ABC
     - 2 min 30 s
   * - Floorplan
     - 14 s
   * - Scan swap
     - 15 s
   * - Power grid
     - 55 s
   * - Timing-driven global placement
     - 349 s
   * - Scan chains
     - 15 s

Its figures match run 005 exactly (``5_1_global_place setup WNS -202.2 ps, TNS -372644.0 ps``), so the stages are repeatable at a fixed thread count.

After ``touch`` on every flow script, the pin order file and ``config.mk``, a second ``make place`` finished in 0.4 s without running any stage, because the input hashes were unchanged.

The time limit for CI is about 15 minutes. Timing-driven global placement takes about 60% of the run, and most of that is the ``repair_design`` that the placer calls at its first timing checkpoint.

The CI database was also given to sign-off's early run, as CI does, with ``signoff run signoff/iommu.toml --early build/flow/5_2_scan_chains.odb --out build/flow/early``:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 6 s
           note: only taps were judged, by the rows and by the 52990 of 53077 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 60 s
   PASS  constrained  19 of 19 items passed, 60 s
   PASS  sdc          22 of 22 items passed, 61 s
   SIGNOFF PARTIAL iommu (not signed off): 5 passed; not run: design, bench, ...

The 87 cells off the rows are expected, since the database is not legalized yet.

