release-3: the release runs of release 1.2
==========================================

The release bars of the sign-off command (``signoff run --release``)
allow no open item and compare each run's figures with those that the
configuration's recorded run wrote into ``runs/signoff.csv``. They ran for
the two fixed configurations on 22 December, from 23:31 to 23:57 UTC, at
commit ``054bc9d``, in the clean clone and on the build in which
``signoff-15`` had passed, which nothing rebuilt: ``make
release-map_lane_fix release-asarum_map_fix SIGNOFF_JOBS=11``. The
recorded runs of ``signoff-15`` wrote the same figures as ``signoff-14``,
so ``runs/signoff.csv`` did not change.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Bench
   * - ``map_lane_fix``
     - SIGNOFF PASS, 31 passed, ``record`` 16 of 16 figures equal
     - 12 runs, 34.7 s
   * - ``asarum_map_fix``
     - SIGNOFF PASS, 32 passed, ``record`` 17 of 17 figures equal
     - 12 runs, 39.3 s

Both levels count over 10,000 cells of their own, so the release left the
kit's extra design rules out::

    PASS  drc          3 of 3 items passed, 417 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS asarum_map_fix: 32 passed; not applicable: rebuilt, faults

The partition's recorded run (``signoff-15``) had run them, and passed
them, on the same GDS; the top's configuration leaves them out in every
run (``decks.extra_rules``). The figures are those of ``signoff-15``:
setup +0.214 and +0.500 ns, hold +0.027 and +0.047 ns, 21.72 and 100.91
mW, 155.53 Mb/s per lane and a pass-through latency of 10 cycles. The
project's own rows in ``signoff/pending`` did not count as open items.

Hand-off
--------

``make handoff`` and ``make handoff-fix`` then ran on the same build and
commit, in 99 s. The check of the hand-off constraints passed on all eight
SDC files (no latency on a pin). They wrote 66 files to
``build/handoff``: release 1.0's 34 and, under ``fixed/``, the GDS, DEF,
netlist, SPEF, LEF, Liberty at three corners and SDC of both modes of each
fixed level, with the fixes' patches and scripts under ``fix/``::

    handoff_manifest: 34 files from 054bc9d1dde0c118bb6f96dd3f9d11853f88ef8b
    handoff_manifest: 66 files from 054bc9d1dde0c118bb6f96dd3f9d11853f88ef8b

``MANIFEST.tsv`` lists each file with its configuration, commit and
SHA-256; its own SHA-256 was
``fa383051a30c284a6fe47d30dce083d07e048de654f6efdb8534ee6ca857651f``.
