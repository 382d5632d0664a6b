route-4: both levels routed and streamed on the current netlists
================================================================

Both netlists had been synthesized again (the partition at 7,984 placed
cells), and ``make abstract-map_lane gds-asarum_map`` rebuilt both levels,
with the partition's three timing views between them, in 90 s of wall time
on four threads a session, both syntheses included.

The top's placement of ``route-3`` had missed the recovery check of the
``test_mode`` path into the north strip by 0.696 ns, with the repeaters
every 400 um that ``place-5`` had introduced. Timing repair had then built
the far part of the net as a chain of ``sg13g2_buf_2``, up to 0.52 ns a
stage, and the layout tool warned that the limit was short::

  [WARNING RSZ-0065] max wire length less than 1472u increases wire delays.

On the same database, a limit of 800 um gave +0.624 ns and one of 1400 um
+0.262 ns, so the top now uses 800 um. Its global route then overflowed by
one track in two or three gcells beside the counter SRAMs, all horizontal.
The router also reported that every such edge still had free tracks. With
the reserves taken off the horizontal Metal5 and TopMetal2, and Metal3 kept
at 15%, the same database had no overflow.

.. list-table::
   :header-rows: 1

   * - Top, same tree database
     - Overflowing gcells
   * - 0.3 Metal2, 0.25 Metal3, 0.1 above
     - 2
   * - Same, 100 rounds of congestion repair
     - 2
   * - 0.3 Metal2, 0.15 Metal3, 0 Metal5 and TopMetal2, 0.1 others
     - 0

.. list-table::
   :header-rows: 1

   * - Figure
     - ``map_lane``
     - ``asarum_map``
   * - Setup slack, slow / fast, placement
     - +1.706 ns
     - +1.243 ns
   * - Setup slack, slow / fast, extracted
     - +1.547 / +3.153 ns
     - +0.551 / +2.511 ns
   * - Hold slack, slow / fast, extracted
     - +0.178 / +0.077 ns
     - +0.174 / +0.061 ns
   * - Hold cells, share of cell area
     - 466, 3.38%
     - 460, 3.62%
   * - Clock tree
     - 633 buffers, 1.12 to 1.26 ns
     - 413 buffers on ``clk_core``, 30 on ``pclk``
   * - SRAMs ahead of the registers, slow
     - 0.47 to 0.52 ns
     - 0.47 and 0.51 ns
   * - Overflow, router violations, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - Cells swapped by the electrical repair
     - 0
     - 2 hold delay cells
   * - Cell area, utilization
     - 170,372 um2, 53.63%
     - 158,675 um2, 83.33%

The sign-off command then ran on the partition with ``--only
placement,macros,grid,routing,antenna,slack,clocks,electrical,parasitics,corners,sdc,constrained,drc,lvs``,
in 36 minutes, and all fourteen groups passed::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
        note: 4 listed registers are not held to the mean arrival
  PASS  sdc          20 of 20 items passed
        note: set_clock_latency on pins is left out, since the clocks are propagated
  PASS  routing      6 of 6 items passed
  PASS  lvs          10 of 10 items passed, 581 s
  PASS  drc          3 of 3 items passed, 2144 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
        note: density was not checked

The deck's own marker files held 1,290 M2.b and 258 NW.b1 markers, all on
the edge where the drop store and the add context abut (y = 601.6 um),
which the check leaves out as the inside of the SRAMs. The two SRAMs now
stand one row apart (``route-5``).

The same run of the top stopped before any check, because the project
holds two lists of open items (``tb/pending`` and ``signoff/pending``), so
the top's checks were not run.

The routed partition netlist was proved equal to the RTL with the
project's equivalence job, in a scratch build from a fresh synthesis, since
the RTL changed again after this run's synthesis. Its placed, tree and
final netlists all passed.

Not run: IR drop, the strict antenna deck at the top, metal fill, the
kit's decks at the top. The utilization of the routed partition, 53.63%,
is above the 52 +- 1% that the floorplan check holds at placement.
