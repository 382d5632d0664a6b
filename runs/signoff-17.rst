signoff-17: release 1.3, the restart fill fix
=============================================

Whole sign-off runs of ``map_lane_fix`` and ``asarum_map_fix`` and every
own check of the fixed layouts, on 23 December, with the sign-off command
1.6d, on the build of ``runs/fix-3.rst``. The fixed layouts hold the five
patches of release 1.3. ``make signoff-map_lane_fix`` and the own checks
(``fix-check``, ``scan-check-fix-asarum_map``, ``xprop-check-fix``,
``reset-check-fix``, ``flat-timing-fix``, ``antenna-check-fix``) ran on the
design, testbench and scripts of ``6693ed4`` before they were committed.
``25af748`` then changed only how the fix's scripts lock the old cells,
``make fix`` rebuilt both fixed levels with the same GDS, DEF and netlist
byte for byte, and ``make signoff-asarum_map_fix`` and
``target-check-fix`` ran on it. The testbench holds ``enable_rise_full``, which stands in
neither configuration's run list (``signoff/pending``, ``bench_run_limit``).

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
     - +0.509 ns, +0.088 ns
     - 27 of 30, 18 of 20
     - 99.44%, 99.18%
     - 21.64 mW
     - 12 runs, 45.7 s
     - 47 min
   * - ``asarum_map_fix``
     - SIGNOFF PASS, 31 checks
     - +0.500 ns, +0.047 ns
     - 26 of 30, 16 of 20
     - 99.54%, 98.78%
     - 100.60 mW
     - 12 runs, 36.7 s
     - 28 min

Both configurations name ``rebuilt``, ``faults`` and ``record`` not
applicable, and the partition ``levels`` as well. The partition's
``frozen`` check passed (6 items); the top's passed its four items on the
kit update's netlist (``signoff/pending``, ``asarum_map_fix_frozen_layout``).
Static IR drop was 0.056% in the partition and 0.125% at the top. Against
``signoff-15`` (release 1.2), the partition's setup slack rose from +0.214
to +0.509 ns and its hold slack from +0.027 to +0.088 ns, workload power
fell from 21.72 to 21.64 mW in the partition and from 100.91 to 100.60 mW
at the top, and the top's other figures stayed. The partition's bench took
45.7 s, over the sign-off's guidance of 40 s (``signoff/pending``,
``bench_runtime``). Both runs took longer than in ``signoff-15`` (20 and
11 min there), for a cause not looked into.

Own checks, all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``fix-check``
     - fixed partition proved equal to the patched RTL, and the kit
       update's partition seen unequal to it; four chains shifted (465,
       454, 452, 453 flops); no banned cell; 4 and 6 macros in place; the
       top's DEF the kit update's byte for byte; hold buffers 5.63% and
       6.49%; the fix tools' tests 11 passed
   * - ``scan-check-fix-asarum_map``
     - 19 chains shifted (4 x 465, 454, 452, 453; 793, 793, 85)
   * - ``xprop-check-fix``
     - 9 passed, 0 failed
   * - ``reset-check-fix``
     - 0 violations in 587 registers with a reset
   * - ``flat-timing-fix``
     - func: setup +0.500 ns slow, hold +0.043 ns fast; shift: hold
       +0.094 ns fast
   * - ``antenna-check-fix``
     - strict deck on the top's GDS, 0 markers in 499 s
   * - ``target-check-fix``
     - 0 failed: port skew -0.266 ns slow and +0.086 ns fast, IR drop
       0.056% + 0.125%, utilization 56.03% routed

Beside these, ``make bench-fix-floor`` passed ``enable_rise_full`` at 58
bits on the patched RTL in 14 s, and the same run on release 1.2's patched
RTL failed with 21 errors, as ``tb/README.rst`` records.

GDS SHA-256. The first four equal the records of ``signoff-15``;
``flow/map_lane/7_eco.tcl`` changed in ``94e4ffb``, make redid release
1.0's partition and the kit update's stages from there, and their GDS came
out the same. Release 1.0's top was not rebuilt.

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
     - ``787c86583c9468ad29bc773e36b00cc3d74439499e1ede45f9c469fd7720bd5b``
   * - ``build/asarum_map/fix/final.gds``
     - ``68b1f94143df6605a3b3accc3e3b9cea648d87fc406c3146cc4a9f0705c80e81``

Sign-off excerpt of the top::

    PASS  frozen       4 of 4 items passed, 21 s
    PASS  mutants      2 of 2 items passed, 1637 s
    SIGNOFF PASS asarum_map_fix: 31 passed; not applicable: rebuilt, faults, record

and of the partition::

    PASS  frozen       6 of 6 items passed, 499 s
    PASS  mutants      2 of 2 items passed, 2824 s
    SIGNOFF PASS map_lane_fix: 30 passed; not applicable: rebuilt, levels, faults, record

Not run here: a clean-checkout ``make signoff`` of all six configurations,
and the whole runs of release 1.0 and of the kit update.
