014 Incremental detailed route in the ECO stage
===============================================

The ECO stage of run 012 repaired ``iommu`` to +11.9 ps of setup on its own estimate, and then cleared every signal wire and routed the whole design again, which left -11.5 ps on the extracted result. It routed everything because, with only the changed nets cleared, the detailed router counted about 2.4 million markers in each of its first passes. This run finds the cause of those markers and makes the stage route only the nets that changed. It was run on copies of ``9_1_shift_hold.odb``, ``.nets``, ``.spef`` and ``8_final.odb`` from run 012, with 4 threads.

Cause
-----

The markers are on the unchanged wires themselves. Extraction rewrites every wire of the block in place as one ordered path. That drops the router's patches (the RECT items that mend minimum area and shape) and changes the ends of wires and vias. ``9_1_shift_hold.tcl`` extracts and then saves, so every wire in ``9_1_shift_hold.odb`` has been rewritten, and ``9_eco.tcl`` extracts again before its repair. The router reads such wires back as its own and finds them broken everywhere:

.. list-table::
   :header-rows: 1

   * - Database
     - Wired signal nets
     - Wire entries
     - Entries of net ``_07978_``
   * - ``8_final.odb`` (saved before extraction)
     - 61,894
     - 3,148,981
     - 34
   * - ``9_1_shift_hold.odb`` (saved after extraction)
     - 61,877
     - 588,141
     - 6

With the full clear taken out of ``9_eco.tcl``, the first pass ended with 2,321,840 markers, and with the guides of the unchanged nets also removed it still ended with 2,378,058. The markers are therefore not between the old wires and the new ones, nor against guides. They are almost all within one net or between neighbouring unchanged nets:

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     M7
   Min Area        241839      0 103793      0  14417      0   2333      0     63      0
   Rect Only       184255      0 534493      0 136058      0  21690      0   5414    136
   Short           194176     10 442514      4 147324      3  28864      1  11536     94
   Metal Spacing    44322      0  48290      0  17592      0   1768      0    524      1
   eolKeepOut       39794      0  21371      0   7624      0    891      0     47      0

All 294 nets named in the router's single-net warnings of that pass were unchanged nets. None are on M1, the PDN, the fillers or the taps.

Two more points were found on the way. The router assigns tracks to every net that has guides, whether it already has wires or not (track assignment counted 305,680 vertical wires with and without the old wires), so the guides of an unchanged net must be removed for its wires to stay alone. And ``9_eco.tcl`` recorded only PLACED cells as kept, so the macros counted as changed and the 1,280 nets on their pins lost their wires (1,906 changed nets instead of 626).

Incremental route
-----------------

The incremental route was tried on a copy of ``9_eco.tcl``. It keeps the fixed cells apart, so the macro nets keep their wires. After the incremental global route, every net that keeps its wires gets the wires of ``8_final.odb`` again (``dbWire append`` from a second database, 61,568 nets in about a second) and loses its guides. The detailed router then has guides for the 632 changed nets only (5,354 guides against 682,067).

Results
-------

.. list-table::
   :header-rows: 1

   * - Route of the ECO
     - Markers after pass 0 / at the end
     - Detailed route time (s)
   * - Full reroute, 8 threads (run 012)
     - 20,451 / 1
     - 1,407 for the whole stage
   * - Changed nets only, extracted wires kept, 4 threads
     - 2,321,840 / stopped
     - 
   * - Changed nets only, wires of ``8_final``, 4 threads, 6 passes
     - 703 / 17
     - 1,066 (pin access about 300)

The incremental route fell from 703 markers to 38, 28 and 18 in its next passes and stayed at 17 through pass 10 of an earlier try with 30 passes allowed, which was stopped. Of the 17, 16 are M2 shorts and spacings between a changed net and a kept wire, and one is the known M4 marker between the abutted walk-cache macros. The router cannot move a kept wire, because that net has no guides.

On its own extraction the incremental result times better than the full reroute, although its 16 shorts make that figure approximate:

.. list-table::
   :header-rows: 1

   * - ECO route
     - Setup WNS / TNS, slow (ps)
     - Hold WNS, fast (ps)
     - Markers
   * - Full reroute (run 012)
     - -11.5 / -35.9
     - +0.9
     - 1
   * - Changed nets only, wires of ``8_final``
     - -7.2 / -11.4
     - +3.5
     - 17

What stays open
---------------

``flow/9_eco.tcl`` keeps the full reroute, since the incremental route leaves 16 new markers, and its comment now gives the cause. The lasting fix is upstream. ``9_1_shift_hold.tcl`` must not save wires that it has extracted (for example, by putting back the wires of ``8_final`` before it saves), and the ECO must clear and route again, with guides, the kept nets that the new cells block on M2. The ECO stage would then need ``8_final.odb`` among its inputs.
