signoff-8: whole sign-off of asarum_map, with the partition's run in place
=========================================================================

The top's whole run followed the partition's (``signoff-7``) on the same
layouts, from commit ``eeac7aa``, with ``make signoff-asarum_map
SIGNOFF_JOBS=8``, from 10:45 to 12:30 UTC. The verdict::

  SIGNOFF OPEN asarum_map (not signed off): 29 passed; open: mutants;
  not applicable: frozen, rebuilt, faults, record

In ``signoff-4`` and ``signoff-6`` the top ran before the partition had a
passing run on its GDS. The command then checked the partitions' shapes
flat inside the top, so the kit's extra rules covered the whole 5.6 mm2
die, and its back-end part reported 16,384 off-grid Metal1 pins inside the
kit's SRAMs. With ``signoff-7`` in ``build/signoff/map_lane``, the DRC and
LVS checks took each partition as a black box that had passed, and
``checked.gds`` held only the top cell and its 46 kit cells. No part found
a marker::

  PASS  drc          3 of 3 items passed, 6042 s
          note: black boxes, not checked inside: map_lane (passed in .../map_lane/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
          note: density was not checked

The longest part of the extra rules took 5,704 s and the next 3,856 s, all
on one core each. The other parts took 2 to 6 minutes. The pending row
``asarum_map:drc:*`` was taken out, since nothing fails under it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +0.186 ns, hold +0.105 ns, 42 of 42 items
   * - coverage
     - 99.51% of lines, 98.71% of branches
   * - mutants
     - open: 25 of 30 against a bar of 26 (the same survivors 3, 11, 27,
       28 and 33), control 16 of 20
   * - power, IR drop
     - 91.41 mW, 0.117%
   * - lvs, levels
     - pass, with the partitions from ``signoff-7``
   * - bench
     - the nine runs took 38 s

``make target-check`` then read this run's IR drop and passed every item,
0.058% in the partition and 0.117% in the top, so the row
``ir_drop_across_levels`` was taken out as well.
