029 Release 2.1: answers in turn, the clock-pin skew handed over, the size target missed
========================================================================================

Release 2.1 is a new layout. The RTL answers waiting entries and stages fills in turn, the clock stage names the nets of the ``cfg_clk`` delay chain apart from their buffers, the views give the insertion delays of both clocks and the skew that the chip may leave between their pins, and the cell check holds the block to the requirement's 48,000 instances, which it misses.

Run 029 is a clean clone of commit 582e7b5 built into an empty build folder by one ``make signoff``, with every OpenROAD stage on 8 threads on the 15-core machine. The machine was shared with testbench builds, protocol model runs and trial sessions of the views script, so the stage times are longer than those of run 028. The sign-off run of that ``make signoff`` was stopped after 24 of its checks had ended, because the views scripts had changed in the meantime and its ``rebuilt`` check compared against the committed views of release 2.0 (every other check that had ended passed, slack included). ``make views`` then ran at commit a4db8f0 on the same database, the views were committed (dfa1ba4), and ``make signoff`` ran again at commit dfa1ba4 in the same folder. No flow stage ran again, because no stage's inputs had changed in content since 582e7b5. The layout was therefore built once, and its sign-off verdict comes from the second ``make signoff``, not from one single pass.

.. list-table:: Stage times of run 029 (s)
   :header-rows: 1

   * - Floorplan to placement
     - Clock
     - Global route
     - Detailed route
     - Finish
     - Shift-mode hold
     - ECO
   * - 973
     - 1,654
     - 942
     - 2,196
     - 38
     - 170
     - 2,618

What changed
------------

Answers in turn. The pending buffer chose the lowest ready entry for its next answer slot, and chose again in every cycle whether or not the last choice had been granted. Answers are granted every second cycle while lookups wait, so the choice alternated between the two lowest ready entries in step with the grants, and freed entries are taken again lowest first. Under one request per cycle to a Done context, an older entry could wait without bound, and a stale context whose entry waited so kept INV_BUSY at 1. The choice is now held until it is granted, and the next one rotates from it through the walk engine's round-robin arbiter (``iommu_round_robin``, renamed, with one prefix stage per bit of its doubled width). The fill staging among Done contexts, which also took the lowest candidate, rotates the same way. The testbench's ``answers`` run ends with an answer-bound step, which failed 11 times on the RTL of ad7a714 (requests 4 to 64 of the fault stream answered only after the stream, the longest after 4,025 cycles, and INV_BUSY still 1 after 2,170 cycles in each invalidation round) and passes now (longest answers 145 and 368 cycles against bounds of 214 and 438, INV_BUSY 0 after at most 990 cycles against 1,084). The protocol models take fills and answers in turn as well (15,563,547 states, 312 s).

Clock stage. The late-clock step clocked 9 registers and clock gates late, where run 024 clocked 1,941, and the stage ended at +11.3 ps of setup and +4.1 ps of hold (run 024: +1.7 ps). The stage's hold repair inserted 2,197 buffers (run 024: 2,631). The ``cfg_clk`` chain holds 8 delay buffers, whose nets are now ``cfg_clock_delay_N_net``. The ECO stage kept all 8, because the ``cfg_clk`` registers were 10.5 ps after the ``core_clk`` ones at the slow corner.

Size. The cell check now takes its bar from the planned cells of the limits, 48,000 with 10%, instead of the specification's raised plan. The block holds 58,879 standard cells without the spares and 60,703 with them, 22.7% and 26.5% over 48,000, and the check fails on it (listed in ``signoff/pending`` as ``cells``).

Results
-------

``make signoff`` at commit dfa1ba4 in run 029's build folder ran ``make views`` (no file differed from the committed views, ``rebuilt`` 20 of 20) and sign-off:

.. code-block:: text

   SIGNOFF PASS iommu: 30 passed; not applicable: frozen, antenna, levels, record

It then ran the model check (widest difference 2.53 ps, input hold in func mode at the slow corner), the floorplan check (9 of 9), the cell check, the spare check (11 of 11, 0 spares moved) and the scan shift simulation (16 of 16 chains, 96 listed spare flip-flops skipped), and ended with exit 2 (make's code for a failed recipe) after 3,379 s, because the cell check failed its size test:

.. code-block:: text

   check_cells: size: FAIL, 58879 placed standard cells against 48000 planned (+22.7%, limit +10%), 1824 placed spares of 1824 listed, 60703 in all
   check_cells:   58879 placed standard cells, over 52800 (10% above 48000)

``signoff run signoff/iommu.toml --release --out build/signoff/release`` on the same build ended ``SIGNOFF PASS iommu: 31 passed; not applicable: frozen, antenna, levels`` after 2,821 s.

.. list-table:: Release 2.1 against release 2.0 (sign-off figures unless named)
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 028)
     - Release 2.1 (run 029)
   * - Setup, func, slow / typical / fast (ps)
     - +11.6 / +171.5 / +244.1
     - +17.6 / +174.6 / +242.6
   * - Hold, func / shift, fast (ps)
     - +4.4 / +4.3
     - +4.6 / +2.2
   * - Port skew, ``core_clk``, slow / typical / fast (ps)
     - 29.8 / 30.6 / 31.0
     - 14.4 / 13.2 / 13.6
   * - Clock-pin slew, typical (ps)
     - 55.8
     - 44.2
   * - IR drop, VDD / VSS
     - 2.90% / 2.47%
     - 2.21% / 2.34%
   * - Synthesized cells
     - 54,661
     - 54,191
   * - Standard cells without / with the spares (cell check)
     - 64,677 / 66,501
     - 58,879 / 60,703
   * - SLVT share with the spares
     - 11.6%
     - 4.8%
   * - Timing models against flat timing, widest (ps)
     - 2.02
     - 2.53
   * - Workload power, typical (``make power-split``, mW)
     - 46.2 (clock network 12.8)
     - 40.5 (clock network 7.1)
   * - Allowed ``cfg_clk`` pin skew, later / earlier, fast (ps)
     - not measured
     - 6.9 / 33.9

Not checked or open
-------------------

- The size target is missed (``signoff/pending``, ``cells``), so release 2.1 is not signed off as a whole.
- The verdict is not that of one clean single pass at dfa1ba4, as said above. The layout stages ran once, at 582e7b5, and at dfa1ba4 the content stamps of every stage found their inputs unchanged.
- The fill-staging rotation has no test that fails without it.
- Fast-corner hold in shift mode is +2.2 ps (release 2.0: +4.3 ps), from the input ``s_axil_awaddr[8]`` to ``u_cfg.u_port.access_address[6]``, on the margin that the shift-mode stage's 6 ps repair leaves after the ECO stage's reroute.
- The IR drop, scan-chain and power tables of the integration notes are still run 016's, as their captions say.
