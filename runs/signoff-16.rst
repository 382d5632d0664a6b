signoff-16: the kit update's layouts on sign-off 1.6d
=====================================================

``make signoff-eco SIGNOFF_JOBS=11`` on 23 December, at commit
``30a42da``, in the clean clone and build of ``signoff-15``, after its
release runs. It ran the whole sign-off of the kit update's two
configurations, which release 1.0 hands off under ``updated/``, and the
own checks of the updated layouts. Their GDS files are those of
``signoff-12`` byte for byte (``runs/signoff-15.rst``). The RTL is release
1.0's; the testbench is the current one. The whole target took 5,978 s,
of which 4,027 s the top's DRC with the kit's extra rules.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold
     - Mutants (all, control)
     - Lines, branches
     - Power
     - Bench
   * - ``map_lane_eco``
     - SIGNOFF PASS, 30 checks
     - +1.381 ns, +0.059 ns
     - 27 of 30, 17 of 20
     - 99.40%, 99.12%
     - 21.32 mW
     - 9 runs, 29.2 s
   * - ``asarum_map_eco``
     - SIGNOFF PASS, 31 checks
     - +0.500 ns, +0.047 ns
     - 26 of 30, 16 of 20
     - 99.51%, 98.71%
     - 99.29 mW
     - 9 runs, 31.0 s

Own checks, all passed: ``scan-check-eco`` (19 chains), ``flat-timing-eco``
(func setup +0.500 ns, hold +0.041 ns; shift hold +0.085 ns),
``eco-check`` (no banned cell, 4 and 6 macros in place, the macro place
check's own test, hold buffers 5.39% and 6.49%), ``antenna-check-eco``
(0 markers in 490 s) and ``target-check-eco`` (0 failed, port skew
-0.265 ns slow and -0.083 ns fast, IR drop 0.051% + 0.125%).

Every figure equals ``signoff-12``'s except power on the workload: 21.32
against 21.47 mW in the partition and 99.29 against 99.92 mW at the top,
and 19.87 against 20.02 mW for release 1.0's ``map_lane`` in
``signoff-15``, on the same GDS and RTL. The cause was not looked into;
the testbench has changed since ``signoff-12``. The runs' ``--record``
wrote the new power figures of both configurations into
``runs/signoff.csv``; release 1.0's ``map_lane`` and ``asarum_map`` rows
are still those of ``signoff-12``. Release 1.0 itself is ``7bc1f90``, with
the records of its own time.

Sign-off excerpt of the top::

    PASS  frozen       3 of 3 items passed, 79 s
    PASS  drc          3 of 3 items passed, 4027 s
    SIGNOFF PASS asarum_map_eco: 31 passed; not applicable: rebuilt, faults, record
