signoff-15: release 1.2 from a clean checkout, with the review cases
=====================================================================

Whole sign-off runs of ``map_lane_fix`` and ``asarum_map_fix`` and every
own check of the fixed layouts, on 22 December, in a clean clone of
``main`` with ``build/`` empty, with the sign-off command 1.6d and
``SIGNOFF_JOBS=11``. Make rebuilt both levels from RTL to GDS, the kit
update and the fixes. The testbench is the one with the review cases of
the drop path fixes in ``vc_cut``, ``enable_rise`` and ``pointer_runs``,
which ``signoff-14`` did not yet have.

How it ran:

#. The clone was made at ``a72eb98`` and ``make signoff`` started. It
   rebuilt release 1.0's partition and passed its whole run (below), and
   was stopped 46 minutes into the top's run, to give the machine to
   release 1.2.
#. The clone moved on to ``c96a0cd`` (documents and ``signoff/pending``
   only) and ran ``make signoff-fix``. It built the kit update and the
   fixes, and ``map_lane_fix`` passed. ``asarum_map_fix`` failed on
   ``size``, ``equiv`` and ``gatesim`` with ``files.synth: there is no
   file build/asarum_map/eco/synth.v``: make had no rule from the fixed
   top's sign-off to the kit update's top netlist that the configuration
   names, which only the kit update's sign-off had built before.
#. ``054bc9d`` adds that prerequisite to ``signoff-asarum_map_fix`` and
   ``release-asarum_map_fix``. On it, in the same clone and build, make
   ran ``signoff-asarum_map_fix``, then the own checks of ``signoff-fix``
   (``fix-check``, ``scan-check-fix-asarum_map``, ``xprop-check-fix``,
   ``reset-check-fix``, ``flat-timing-fix``, ``antenna-check-fix``) and
   ``target-check-fix``. ``map_lane_fix`` did not run again: nothing that
   it reads changed.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold
     - Mutants (all, control)
     - Lines, branches
     - Power
     - Bench
     - Time
   * - ``map_lane_fix``
     - SIGNOFF PASS, 30 checks
     - +0.214 ns, +0.027 ns
     - 27 of 30, 18 of 20
     - 99.44%, 99.17%
     - 21.72 mW
     - 12 runs, 50.6 s
     - about 20 min
   * - ``asarum_map_fix``
     - SIGNOFF PASS, 31 checks
     - +0.500 ns, +0.047 ns
     - 26 of 30, 16 of 20
     - 99.54%, 98.78%
     - 100.91 mW
     - 12 runs, 34.3 s
     - about 11 min

Both configurations name ``rebuilt``, ``faults`` and ``record`` not
applicable, and the partition ``levels`` as well. The partition's
``frozen`` check passed (6 items); the top's passed its four items on the
kit update's netlist (``signoff/pending``, ``asarum_map_fix_frozen_layout``).
Static IR drop was 0.058% in the partition and 0.125% at the top. The
figures are those of ``signoff-14`` except the bench's time; the review
cases raised the partition's bench from 39.1 s to 50.6 s, over the
sign-off's guidance of 40 s (``signoff/pending``, ``bench_runtime``).

Own checks, all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``fix-check``
     - fixed partition proved equal to the patched RTL, and the kit
       update's partition seen unequal to it; four chains shifted (465,
       454, 452, 453 flops); no banned cell; 4 and 6 macros in place; the
       top's DEF the kit update's byte for byte; hold buffers 5.33% and
       6.49%; the fix tools' tests 11 passed
   * - ``scan-check-fix-asarum_map``
     - 19 chains shifted (4 x 465, 454, 452, 453; 793, 793, 85)
   * - ``xprop-check-fix``
     - 9 passed, 0 failed
   * - ``reset-check-fix``
     - 0 violations in 587 registers with a reset
   * - ``flat-timing-fix``
     - func: setup +0.214 ns slow, hold +0.043 ns fast; shift: hold
       +0.027 ns fast
   * - ``antenna-check-fix``
     - strict deck on the top's GDS, 0 markers in 457 s
   * - ``target-check-fix``
     - 0 failed: port skew -0.268 ns slow and +0.087 ns fast, IR drop
       0.058% + 0.125%, utilization 56.00% routed

Release 1.0's partition, whole run at ``a72eb98`` (``make signoff``, in the
same clone): ``map_lane`` SIGNOFF PASS, 29 passed, setup +1.444 ns, hold
+0.047 ns, mutants 27 of 30 and 17 of 20, bench 31.9 s. Its power read
19.87 mW, where ``signoff-12`` recorded 20.02 mW on the same GDS; the
cause was not looked into. Release 1.0's top and the kit update's two
configurations did not run whole here.

GDS SHA-256 of the rebuild, each equal to the record of ``signoff-14``
(the fixed levels) and of ``signoff-13`` (release 1.0):

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256
   * - ``build/map_lane/final.gds``
     - ``fbcf16ddcd2feb4bad072ec2097d14cd0802d7547f891e3fdfa13f743ec23f67``
   * - ``build/asarum_map/final.gds``
     - ``31a397d2bf32a1c29cc8204a5d75e1fde5d71946aeb4f9178a1ef9f93360fe92``
   * - ``build/map_lane/eco/final.gds``
     - ``0fbf17025ebeea0e7ef4cefc4517a2fee8f46eca1fa0feb480721627a4e1a2e9``
   * - ``build/asarum_map/eco/final.gds``
     - ``c95649d7f9ebff141d5e80f3540014bb5f1d3ccc06966b67e3d82d8a035e56fb``
   * - ``build/map_lane/fix/final.gds``
     - ``c78065c56c4a8a30ab36975c08638d0c48844151bd66271f80fd315376b8f099``
   * - ``build/asarum_map/fix/final.gds``
     - ``451f6ef5c7a37a1d3ff3932914d60f303e96e2b2898bafdd38be5d396cd2ef42``

Sign-off excerpt of the top::

    PASS  frozen       4 of 4 items passed, 22 s
    PASS  mutants      2 of 2 items passed, 640 s
    SIGNOFF PASS asarum_map_fix: 31 passed; not applicable: rebuilt, faults, record

and of the partition::

    PASS  frozen       6 of 6 items passed, 68 s
    PASS  mutants      2 of 2 items passed, 1216 s
    SIGNOFF PASS map_lane_fix: 30 passed; not applicable: rebuilt, levels, faults, record
