signoff-10: whole sign-off of the updated asarum_map
====================================================

The sign-off command ran whole on the top of ``eco-1`` with
``signoff/asarum_map_eco.toml`` (``make signoff-asarum_map_eco
SIGNOFF_JOBS=8``), from commit ``8865494``, from 12:57 to 14:33 UTC, after
``signoff-9`` had passed on the updated partition. The verdict::

  SIGNOFF PASS asarum_map_eco: 31 passed; not applicable: rebuilt, faults,
  record

As in ``signoff-8``, DRC took the partitions and SRAMs as black boxes that
had passed, here from ``signoff-9``. Its longest parts took 5,369 s and
3,947 s and found nothing.

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen (``signoff-8``)
     - Updated
   * - verdict
     - OPEN on mutants
     - PASS
   * - slack
     - setup +0.186 ns, hold +0.105 ns
     - setup +0.122 ns, hold +0.009 ns
   * - frozen
     - not configured
     - pins, pin order and outline kept; 3,832 cells added, 897 removed,
       2,042 resized, 2,359 moved, 10,964 nets rerouted
   * - mutants
     - 25 of 30, control 16 of 20
     - 26 of 30 (bar 26), control 16 of 20
   * - coverage
     - 99.51% and 98.71%
     - the same
   * - power, IR drop
     - 91.41 mW, 0.117%
     - 100.00 mW, 0.124%
   * - bench
     - 38 s
     - 34 s

The worst hold path runs from ``u_counter_b.write_data[6]`` into
``u_counter_b.u_memory.u_macro``, with 9 ps to spare, and flat timing finds
the same path and figure (``runs/eco-1.rst``).

``make target-check-eco`` then passed every item but the port skew at the
slow corner, -0.307 ns through ``u_lane3/cfg_add_en[23]`` against the
0.30 ns of the port budgets (the frozen layout gave -0.288 ns). That miss
is listed in ``signoff/pending`` as ``port_skew_after_kit_update``::

  FAIL port skew slow         -0.307 ns through u_lane3/cfg_add_en[23] (limit 0.30 ns)
  PASS port skew fast         -0.120 ns through u_lane2/evt_lop (limit 0.30 ns)
  PASS ir drop                partition 0.051% + top 0.124% = 0.175% (limit 1.5% and 1%, 2.5% together)
