signoff-9: whole sign-off of the updated map_lane
=================================================

The sign-off command ran whole on the partition of ``eco-1`` with
``signoff/map_lane_eco.toml`` (``make signoff-map_lane_eco
SIGNOFF_JOBS=8``), from commit ``9ec98f3``, from 12:35 to 12:56 UTC. The
configuration times and extracts with the updated kit's Liberty and
extraction rules at every corner, and holds the layout to the frozen one
under ``[frozen]``. The verdict::

  SIGNOFF PASS map_lane_eco: 29 passed; not applicable: rebuilt, levels,
  goals, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen (``signoff-7``)
     - Updated
   * - slack
     - setup +1.444 ns, hold +0.047 ns
     - setup +1.381 ns, hold +0.059 ns
   * - frozen
     - not configured
     - pins, pin order and outline kept; 3,539 cells added, 399 removed,
       2,107 resized, 2,523 moved, 12,202 nets rerouted
   * - equiv
     - against the synthesized netlist
     - against it with each ``sg13g2_dfrbpq_1`` as ``sg13g2_dfrbpq_2``,
       with ``scan_en`` at 0
   * - coverage, mutants
     - 99.40% and 99.12%, 27 of 30, control 17 of 20
     - the same
   * - power, IR drop
     - 20.02 mW, 0.058%
     - 21.47 mW, 0.051%
   * - utilization
     - 53.52%
     - 55.17%
   * - drc with the extra rules
     - no marker
     - no marker, the longest part 958 s

The bench in this run is that of ``9ec98f3``, before the leak accumulator
check of ``workload`` came in with ``8865494``. That change adds a check
on the drop side and a count of payload bits in the source, and no
stimulus, so it can only add catches, and the partition's run was not
repeated for it.
