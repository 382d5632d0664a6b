release-4: the release runs of release 1.3
==========================================

The release bars of the sign-off command (``signoff run --release``)
allow no open item and compare each run's figures with those that the
configuration's recorded run wrote into ``runs/signoff.csv``. They ran for
the two fixed configurations on 23 December, from 05:27 to 06:37 UTC, one
after the other, on the design, scripts and records of ``f114d3a`` and on
the build in which ``signoff-17`` had passed, which nothing rebuilt:
``make release-map_lane_fix`` and ``make release-asarum_map_fix``. A CI
run and two builds in a clean clone shared the machine for part of that
time.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Bench
   * - ``map_lane_fix``
     - SIGNOFF PASS, 31 passed, ``record`` 16 of 16 figures equal
     - 12 runs, 45.4 s
   * - ``asarum_map_fix``
     - SIGNOFF PASS, 32 passed, ``record`` 17 of 17 figures equal
     - 12 runs, 48.7 s

Both levels count over 10,000 cells of their own, so the release left the
kit's extra design rules out::

    PASS  drc          3 of 3 items passed, 880 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS asarum_map_fix: 32 passed; not applicable: rebuilt, faults

The partition's recorded run (``signoff-17``) had run them, and passed
them, on the same GDS; the top's configuration leaves them out in every
run (``decks.extra_rules``). The figures are those of ``signoff-17``:
setup +0.509 and +0.500 ns, hold +0.088 and +0.047 ns, 21.64 and 100.60
mW, 155.53 Mb/s per lane and a pass-through latency of 10 cycles. The
project's own rows in ``signoff/pending`` did not count as open items. Both
benches took over the sign-off's guidance of 40 s (``bench_runtime``).

Clean rebuild
-------------

In the clean clone of ``f114d3a`` that CI had used, ``make fix`` first
gave the kit update's and the fixed top's GDS other checksums
(``8865aee6...`` and ``b08e66cc...``). CI's early sign-off had synthesized
the top before the partition's timing view existed, and make kept that
netlist. With the change of ``492694e``, which makes the view a
prerequisite of the top's synthesis, ``make fix`` in the same clone
synthesized the top again, and all six GDS files came out byte for byte
those of ``signoff-17`` (release 1.0's ``fbcf16dd`` and ``31a397d2``, the
kit update's ``0fbf1702`` and ``c95649d7``, the fix's ``787c8658`` and
``68b1f941``).

Hand-off
--------

``make handoff`` and ``make handoff-fix`` then ran on the release build at
``f576668``, which adds only documents and ``signoff/pending`` to
``492694e``, in 111 s. The check of the hand-off constraints passed on all
eight SDC files (no latency on a pin). They wrote 68 files to
``build/handoff``: release 1.0's 34 and, under ``fixed/``, the GDS, DEF,
netlist, SPEF, LEF, Liberty at three corners and SDC of both modes of each
fixed level, with the fixes' five patches and scripts under ``fix/``::

    handoff_manifest: 34 files from f576668af5f9f7290712078eb482a13807fd10d1
    handoff_manifest: 68 files from f576668af5f9f7290712078eb482a13807fd10d1

``MANIFEST.tsv`` lists each file with its configuration, commit and
SHA-256; its own SHA-256 was
``16e9c7330a53a0a2350ddac7656245ca13d4e5d174464f13e8feddc3c23826b0``.
