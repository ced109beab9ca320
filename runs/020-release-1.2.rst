020 Release 1.2: single-pass build and sign-off of both releases
==================================================================

This is the build that release 1.2 is recorded from. ``make signoff`` ran once, start to end, in a clean clone of commit 01cef75 with ``build/`` linked to an empty cache folder, 8 threads for every OpenROAD stage, on the 15-core machine of runs 016 to 019. The CI trial of the same commit (766 s) and, for its first 15 minutes, a rerun of the ECO's placement step in the working build ran on the machine at the same time. Later commits change documents, records and one comment line of ``eco/inv_all/netlist.txt``; with that comment changed, the ECO's placement step ran again in the working build and wrote a placed database equal byte for byte to the one before, so the routing step did not run again.

The build
---------

``make signoff`` ran from 19:22:39 to 22:02:52 and ended with exit status 0: 9,614 s in all, of which 6,919 s for release 1.1 (its GDS at 20:51:34, 5,335 s) and 2,694 s for release 1.2.

.. list-table:: Step times of run 020, from the time stamps of its log and databases
   :header-rows: 1

   * - Step
     - Time (s)
   * - Platform, synthesis, floorplan, scan insertion, power grid, placement
     - 758
   * - Clock tree
     - 1,621
   * - Global route, detailed route
     - 469, 934
   * - Finish, shift-mode hold repair, ECO of release 1.1, GDS
     - 99, 212, 1,115, 127
   * - Release 1.1: views, sign-off run, project checks
     - 515, 901, 164
   * - Release 1.2: patched sources and their synthesis
     - 135
   * - Release 1.2: placement of the patch, routing (two rounds), extractions, timing and write
     - 111, 534, 42 and 37, 77
   * - Release 1.2: clock check at the typical corner, GDS, shift-mode check
     - about 120
   * - Release 1.2: views, frozen table, sign-off run, project checks
     - 540, 2, 932, 159

The netlist and DEF of ``9_eco`` are identical byte for byte to those of run 018, so release 1.1 was rebuilt unchanged. The netlist and DEF of ``10_eco`` are identical byte for byte to those of the working build of run 019.

Verdicts
--------

::

    21:15:14 SIGNOFF PASS iommu: 30 passed; not applicable: frozen, antenna, levels, record
    21:16:23 check_model: took 62 s
    21:16:33 check_floorplan: 9 passed, 0 failed
    21:16:38 check_cells: 3 passed, 0 failed
    21:17:58 scan: PASS
    21:30:56 eco: round 2 left 0 router markers
    21:35:37 eco: shift mode through the new scan connections: hold 22.1 ps, setup 9799.1 ps
    21:44:39 frozen: 36 cells added (2 by repair) and 29 filler, 199 removed, 0 swapped, 218 nets routed
    21:44:45 PASS  rebuilt      22 of 22 items passed, 4 s
    21:46:43 PASS  equiv        6 of 6 items passed, 122 s
    21:47:45 PASS  frozen       9 of 9 items passed, 184 s
    21:52:11 PASS  gatesim      24 of 24 items passed, 450 s
    22:00:12 PASS  routing      7 of 7 items passed, 931 s
    22:00:13 SIGNOFF PASS iommu_inv_all: 30 passed; not applicable: antenna, levels, faults, record
    22:01:17 check_model: took 56 s
    22:01:26 check_floorplan: 9 passed, 0 failed
    22:01:31 check_cells: 3 passed, 0 failed
    22:02:52 scan: PASS
    22:02:52 eco: chain description matches the traced chains
    make signoff rc=0 took 9614 s

Both sign-off runs wrote ``runs/signoff.csv`` (``--record``), and the file came out unchanged against the commit, so every figure of both releases equals that of runs 018 and 019. The model check passed its 24 comparisons (both releases, two modes, three corners, two driver cases). Rebuilt held the 20 release 1.2 views, the checksum list of its GDS, SPEF and netlist, and the generated frozen table equal to what this build wrote.

What was not run
----------------

``signoff run --release`` was not run on either configuration in this session. The sign-off DRC judges 66 of the die's 330 windows, drawn by its seed; in run 019 those windows covered the patch area.
