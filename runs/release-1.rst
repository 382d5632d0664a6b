release-1: the release runs of release 1.0
==========================================

The release bars of the sign-off command (``signoff run --release``) allow
no open item and compare each run's figures with those that ``make
signoff`` recorded in ``runs/signoff.csv``. They ran in the clone of
``879f311`` in which ``signoff-12`` had just passed, on the same build,
which nothing rebuilt. That run recorded no new figure, so the record
that they compare with is the one that this commit holds. Each ran with
twelve jobs: ``make release-map_lane release-map_lane_eco
release-asarum_map_eco SIGNOFF_JOBS=12``, and then, in the same clone
checked out at ``6e24ec8`` (the same design with the record of the first
three), ``make release-asarum_map SIGNOFF_JOBS=12``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time (UTC)
   * - ``map_lane``
     - SIGNOFF PASS, 30 passed, ``record`` 16 of 16 figures equal
     - 01:17 to 01:32
   * - ``map_lane_eco``
     - SIGNOFF PASS, 31 passed, ``record`` 16 of 16 figures equal
     - 01:32 to 01:47
   * - ``asarum_map_eco``
     - SIGNOFF PASS, 32 passed, ``record`` 17 of 17 figures equal
     - 01:47 to 02:00
   * - ``asarum_map``
     - SIGNOFF PASS, 31 passed, ``record`` 17 of 17 figures equal
     - 02:40 to 04:12

A release over 10,000 cells of a level's own leaves the kit's extra design
rules out, and both partitions and the updated top are over it::

    PASS  drc          3 of 3 items passed, 563 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells

The frozen top counts 8,084 cells of its own, so its release run kept the
extra rules. They took 5,502 s of its 92 minutes::

    PASS  drc          3 of 3 items passed, 5502 s
          note: decks.extra_rules = false holds only over 10,000 cells, and this design has 8,084: the extra rules were run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS asarum_map: 31 passed; not applicable: frozen, rebuilt, faults

Its figures are those of ``signoff-12``: setup +0.186 ns and hold +0.105 ns,
155.53 Mb/s per lane and a pass-through latency of 10 cycles. The project's
own rows in ``signoff/pending`` did not count as open items at any of the
four releases.

Hand-off
--------

``make handoff`` ran in the same clone at ``6e24ec8`` before the frozen
top's release run, on the same build, in 48 s. It wrote 34 files to
``build/handoff``: the frozen database, GDS and DEF of each level, the
updated GDS, DEF, LEF, netlist, SPEF, Liberty at three corners and SDC of
both modes of each level, and the kit update's scripts, with
``MANIFEST.tsv``::

    handoff_manifest: 34 files from 6e24ec87278eb5e601c63164ae8bb834b5c14d5b

Each layout file in it is a copy of the build that the four release runs
signed off. Release 1.0 is commit ``7bc1f90`` on ``main``, the commit
that holds this record.
