signoff-5: whole sign-off of map_lane on the frozen RTL
=======================================================

The sign-off command ran whole on the partition of run ``route-6`` (RTL of
``368e8e4``), from a clean checkout of commit ``820c715``, with ``-j 6`` and
``--record``, from 07:19 to 08:20 UTC (3,374 s). Its folder was
``build/whole/map_lane``, outside ``build/signoff``, because the top's
whole run (``signoff-6``) was still running and would otherwise have found
it for its ``levels`` check, against the pending row written for that run.
The top's DRC ran at the same time, on other cores. The verdict::

  SIGNOFF PASS map_lane: 28 passed; not applicable: frozen, rebuilt, levels,
  goals, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +1.444 ns (slow), hold +0.047 ns, 36 of 36 items
   * - electrical, clocks
     - no pin over its limit; port skew 0.068 ns at the slow corner
   * - bench
     - all nine runs, 62 s together
   * - coverage
     - 99.40% of lines (995 of 1001), 99.12% of branches (449 of 453), no
       exclusions
   * - mutants
     - 27 of 30 (bar 26), control 17 of 20 (bar 14)
   * - gatesim
     - every run from three random starts and from all ones
   * - ir
     - 0.058% on VDD, 0.043% on VSS (limit 1.5%)
   * - power
     - 20.02 mW on ``+test=workload``, typical corner
   * - drc
     - 862 rules of the kit's deck with the extra rules, no marker
   * - lvs
     - 10 of 10 items

The uncovered points are these, each read from the RTL:

* ``demapper.sv:318``, the hold of the BIP-2 sum at 7. A record holds at
  most two V5 checks of two errors each, so the sum never exceeds 4.
* ``demapper.sv:354`` and ``:495``, the drop store's overflow. No legal
  input overflows the store (``signoff/pending``, ``drop_slip_forcing``).
* ``desynchronizer.sv:142``, a negative credit. The credit starts from a
  positive leak rate each visit and does not go below zero in any run.

The three survivors of the mutants' main draw change nothing at the
partition's outputs that the top reads: 6 writes zero into unused SRAM bits
when the context is read, 22 drives ``evt_bip`` in cycles where
``evt_valid`` is low, and 25 reloads ``credit_base`` in cycles where it is
not used. These readings come from the RTL and are not proved.
