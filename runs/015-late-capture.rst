015 Late clocks for the merge-or-allocate registers
====================================================

Run 012 ended 11.5 ps short of setup at the slow corner, on six enables of the pending entries' clock gates. The clock stage of that run had left the same family of paths failing at -36.1 ps, and the paths that repair could not mend all started at a cache way's read data (``u_way0.u_macro/rd_out``) and ran through the tag compare and the hit logic into the merge-or-allocate decision. Two changes of the clock stage were tried on the placed database of run 012 (``5_place.odb``), each through the clock stage and the first one through global route as well, 8 threads.

Failing endpoints of the clock stage in run 012, grouped by start and end (placement parasitics, slow corner):

.. code-block:: text

   END   40   -36.1 u_way0.u_macro/rd_out[*] -> u_pending.g_entry[*].u_gate.u_icg/ENA
   END   77   -31.2 u_way0.u_macro/rd_out[*] -> u_miss.g_context[*].count[*]
   END   14   -30.2 u_way0.u_macro/rd_out[*] -> u_miss.g_context[*].u_key_gate.u_icg/ENA
   END   33   -23.0 u_way0.u_macro/rd_out[*] -> u_miss.g_context[*].state[*]

Gates that drive their flops directly
-------------------------------------

The pending entries' gates sat two buffer levels above their 25 flops, so their clock pins were about 110 ps ahead of the macro clock, and their enable check came that much earlier. The first trial took out the buffers below every clock gate with less than 30 ps on its enable (80 gates), let each gate drive its flops itself, with a clone for every further 26 flops, placed it at the centre of its flops and hung its clock pin on the ungated tree buffer that brought its flops to the mean arrival.

The enables gained only about 9 ps (pending entries -36.1 to -27.1 ps), the clones of the context gates stayed at -35 ps, and a gate that drives 26 flops spread over tens of um set a clock-pin slew of 102.5 ps, against the 40 ps that the stage builds to and the 60 ps limit at the typical corner. The counts and states, which are plain registers, did not move. The trial was not kept.

Late clocks for the capture registers
-------------------------------------

The registers of the decision launch paths with plenty of room: 600 ps for the pending entries' flops, 550 to 700 ps for the contexts' counts, 40 to 100 ps for the contexts' states and key flops. The second trial therefore clocks them late. After the stage's setup repair, every clock gate and then every register that still captures a path under the margin gets a chain of SLVT BUFx2 (about 18 ps each, at most 60 ps) ahead of its clock pin, as far as the paths that it launches keep the margin. Gates go first, so that a flop behind a delayed gate is judged on the delayed clock. Hold is repaired afterwards as before.

On the tree of run 012, the step alone, without the repair that follows it, took the slow corner from -36.1 to -4.3 ps (TNS -1,593 to -32 ps), with 47 of 68 failing gates and most failing counts and states delayed, and opened 21.3 ps of hold at the fast corner for the repair to close. In a whole clock stage with a 10 ps margin and then global route:

.. list-table::
   :header-rows: 1

   * - Stage (slow corner setup, fast corner hold)
     - Run 012
     - Late clocks, 10 ps
   * - Clock tree, after repair
     - -36.1 ps, TNS -1,593 ps, hold +4.2
     - -11.0 ps, TNS -107 ps, hold +4.2
   * - Global route, before its repair
     - -41.3 ps, TNS -9,479 ps
     - -46.0 ps, TNS -12,523 ps
   * - Global route, after its repair (5 ps margin)
     - -18.4 ps, TNS -86 ps
     - -3.5 ps, TNS -16 ps
   * - Cells after global route
     - 65,611
     - 66,094
   * - Global route overflow
     - 0
     - 0 (25.5% of the resources used)

The worst path after global route moved to the pseudo-LRU update (``u_way2.u_macro/rd_out[11]`` to ``u_replace.g_set[*].order[1]``), which the step had not touched because it still held 10 ps at the clock stage. The global route's wires took 35 ps from the clock stage's estimate before their own repair, so the step's margin was raised to 20 ps, and the global route's repair margin from 5 to 10 ps, for the detailed route's 5.3 ps of run 012. Both figures went into the closing run (016) untried.

The late chains are ordinary clock skew, described in the Clocks and modes section of the specification, so sign-off times them like the rest of the tree and no exception is involved. The trials did not route in detail, and hold was judged on placement parasitics only.
