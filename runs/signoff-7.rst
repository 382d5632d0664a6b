signoff-7: whole sign-off of map_lane, rebuilt
==============================================

The build folder of ``signoff-5`` was gone, so both levels were rebuilt
with ``make layout-asarum_map`` from commit ``a998a18`` (RTL of ``368e8e4``).
The flow's figures equal those of ``route-6`` in ``runs/runs.csv``: 10,639
cells, 53.52% routed, setup +1.522 ns and hold +0.065 ns at the fast corner,
hold buffers 2.65%.

The sign-off command then ran whole on the partition (``make
signoff-map_lane SIGNOFF_JOBS=8``) from 10:17 to 10:45 UTC, alone on the
machine. The verdict::

  SIGNOFF PASS map_lane: 28 passed; not applicable: frozen, rebuilt, levels,
  goals, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-5``
     - ``signoff-7``
   * - slack
     - setup +1.444 ns, hold +0.047 ns
     - the same
   * - coverage
     - 99.40% of lines, 99.12% of branches
     - the same
   * - mutants
     - 27 of 30, control 17 of 20
     - the same survivors
   * - bench (the nine runs in the simulator)
     - 62 s
     - 38 s
   * - power, IR drop
     - 20.02 mW, 0.058%
     - the same
   * - drc with the extra rules
     - no marker, 53 minutes for the longest part
     - no marker, the whole check ended 26 minutes into the run

Every figure that ``--record`` wrote equals the one in ``runs/signoff.csv``,
so the file did not change. The bench took 38 s here against 62 s in
``signoff-5``, which ran beside the top's DRC on a loaded machine.
