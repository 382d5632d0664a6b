signoff-2: whole sign-off of map_lane
=====================================

``make signoff-map_lane`` ran the sign-off command whole on the partition,
with ``-j 4``, in 3,208 s (53 minutes), and with ``--record``, which wrote
its figures to ``runs/signoff.csv``. The layout was made by the same make
call from the working tree of commit ``2fbeaa7`` with the mapper's change of
the lane enable epoch (later commit ``5bf1ec6``), but not yet its
demapper's change. The verdict::

  SIGNOFF FAIL map_lane (not signed off): 26 passed; failed: mutants, gatesim;
  not applicable: frozen, rebuilt, levels, goals, faults, record

A first whole run on the layout of ``route-5`` was stopped after 16
minutes, when the mapper's RTL changed under it; all it had judged by then
(lock, size, design, structure, equiv, placement, crossings, antenna,
grid) had passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time (s)
   * - lock, design, size, structure, equiv, rtl, crossings
     - passed
     - 0 to 118
   * - bench
     - 10 of 10 items; the seven runs took 44 s, tested through the top's
       bench in all four lanes
     - 701
   * - coverage
     - 98.9% of lines, 99.1% of branches
     - 740
   * - placement, macros, grid, routing, antenna
     - passed; no router marker, open or short
     - 191 to 1098
   * - power, ir
     - 20.04 mW on the workload; 0.073% (0.88 mV) static drop against 1.5%
     - 762, 1787
   * - parasitics, corners, slack, clocks, electrical, sdc, constrained,
       exceptions
     - passed; setup slack +1.231 ns (func, slow), hold +0.069 ns (func,
       fast)
     - 872 to 1572
   * - lvs
     - passed, the SRAMs as the kit's black boxes
     - 480
   * - drc
     - passed with the main and the extra rules; density not checked
     - 2137
   * - gatesim
     - failed, 0 of 14 items
     - 2448
   * - mutants
     - failed, 25 of 30 over all modules against 26; control 80% against
       70%
     - 3203

Failing items
-------------

``gatesim``, every run on both netlists, from random start 3 only::

  fail synth/test=workload: fails from seed3: BENCH FAIL, after: [2933000]
       ERROR: 0x040 reads 4d5ed2c3, expected 00000000

Starts 1, 2 and all-ones pass. The partition is simulated in the top's
bench, with the top as RTL, and 0x040 is ``ADD_EN[0][0]`` of the top's
register file, which resets to zero. Each ``ADD_EN`` word sits behind its
own clock gate and is cleared by the falling edge of its reset. The bench
holds ``rst_core_n`` low from time 0, so when the random start also leaves
the synchronized reset low, no edge comes, the gated clock never ticks, and
the word keeps its random value. In silicon the clear acts on the level.
The bench now raises and drops both resets twice before it holds them
(commit ``91bfa53``). A gatesim-only run on the partition's current layout
then passed all 14 items from all four starts, and the row
``map_lane:gatesim:*`` that this run had put into ``signoff/pending`` was
taken out again.

``mutants``::

  fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved
       equivalent)

The survivors are 6 (the context SRAM's write stuck at 1), 15 (bit 0 of
``lane_epoch + 1`` inverted), 21 and 25 (the desynchronizer's phase 0
branch stuck on) and 24 (``record_valid`` stuck at 0 for ``DROP_SLIP``,
which no run forces). The draw follows the RTL's text. On the RTL with the
demapper's change, a mutants-only run caught 26 of 30 and 17 of 20, and the
row ``map_lane:mutants:all`` was taken out again.

Both rows were added while the run was going. The command reads the pending
list when it starts, so this run says FAIL, not OPEN.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, cell area, utilization
     - 10,484, 197,454 um2, 53.57%
   * - Setup slack, func, slow / typical / fast
     - +1.231 / +2.583 / +3.148 ns
   * - Hold slack, func, slow / typical / fast
     - +0.212 / +0.120 / +0.069 ns
   * - Hold slack, shift, fast
     - +0.088 ns
   * - Clock latency, skew, port skew, clock slew
     - 1.203 ns, 0.179 ns, 0.097 ns, 64.6 ps
   * - Lane throughput, pass-through latency (bench)
     - 155.53 Mb/s, 10 cycles
   * - Power, IR drop
     - 20.04 mW (10.20 mW in the SRAMs), 0.073%
   * - Wire length, vias
     - 621,755 um, 72,051

The layout's own figures (``8_finish.figures``) were +1.367 ns of setup and
+0.078 ns of hold at the fast corner, with 456 hold cells (2.93%).

Not run or not judged: density and fill, the kit's decks inside the SRAMs,
a whole run on the partition with the demapper's change of commit
``5bf1ec6``, which the top's make of ``signoff-3`` then built.
