release-2: the release runs of release 1.1
==========================================

The release bars of the sign-off command (``signoff run --release``)
allow no open item and compare each run's figures with those that the
configuration's recorded run wrote into ``runs/signoff.csv``. They ran
for the two new configurations on 21 December, from 17:24 to 18:20 UTC,
at commit ``98492b2``, on the build in which ``signoff-13`` had passed,
which nothing rebuilt: ``make release-map_lane_fix release-asarum_map_fix
SIGNOFF_JOBS=11``. The testbench was that of the final restart run.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Wall time
   * - ``map_lane_fix``
     - SIGNOFF PASS, 31 passed, ``record`` 16 of 16 figures equal
     - 29 min (mutants 1,696 s)
   * - ``asarum_map_fix``
     - SIGNOFF PASS, 32 passed, ``record`` 17 of 17 figures equal
     - 27 min (mutants 1,251 s)

Both levels count over 10,000 cells of their own, so the release left the
kit's extra design rules out::

    PASS  drc          3 of 3 items passed, 798 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS asarum_map_fix: 32 passed; not applicable: rebuilt, faults

The partition's recorded run (``signoff-13``) had run them, and passed
them, on the same GDS. The figures are those of ``signoff-13``: setup
+1.373 and +0.500 ns, hold +0.060 and +0.047 ns, 21.49 and 99.99 mW,
155.53 Mb/s per lane and a pass-through latency of 10 cycles. The
project's own rows in ``signoff/pending`` did not count as open items.

Hand-off
--------

``make handoff`` and ``make handoff-fix`` then ran on the same build, at
``0abc368``. Its changes after ``98492b2`` are documents, the build order
of the patched RTL's testbench, and one step of the leak accumulator that
the workload's follower and the long runs' follower now share
(``workload`` and ``drop_rate`` passed with it). They wrote 63 files
to ``build/handoff``: release 1.0's 34 and, under ``fixed/``, the GDS,
DEF, netlist, SPEF, LEF, Liberty at three corners and SDC of both modes
of each fixed level, with the fix's patch and scripts under ``fix/``::

    handoff_manifest: 63 files from 0abc36872477c1abe716e9f00a8b59933465b40e
