signoff-6: sign-off of asarum_map on the frozen RTL
===================================================

The sign-off command ran whole on the top of run ``route-6`` (RTL of
``368e8e4``, layout scripts of ``647f666``), from a clean checkout of commit
``5bf84c4``, with ``-j 8`` and ``--record``, from 06:44 UTC. It judged every
check but two within 28 minutes, then spent the rest of its time in DRC.
The command counts only the top's own 8,078 cells, not those inside the
partitions, so ``[decks] extra_rules = false`` has no effect below 10,000
cells and the kit's extra rules run over the whole flattened die of
5.6 mm2. On the partition alone (1.1 mm2, ``signoff-5``) the longest part of
those rules took 53 minutes. On the top, four parts had run for 100 minutes
without ending by 08:25 UTC. The run was stopped before its DRC ended, so
it gave no verdict line. ``signoff/asarum_map.toml`` now raises every
time-out four times for the next whole run, and drops the key that had no
effect.

What the whole run judged
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time (s)
   * - lock, size, design, structure, equiv, crossings
     - passed
     - 0 to 40
   * - parasitics, electrical, slack, corners
     - passed; no pin over a limit, 42 of 42 slack items
     - 70 to 76
   * - placement, rtl, clocks, constrained, exceptions, sdc, antenna
     - passed
     - 147 to 194
   * - grid, bench, routing, power, ir, macros, gatesim
     - passed, gatesim 18 of 18 items
     - up to 704
   * - lvs
     - open, 11 of 12 items: ``inside/map_lane``, because the partition's
       own whole run (``signoff-5``) had not been made yet
     - 846
   * - mutants
     - open, 25 of 30 against a bar of 26, the same five survivors as
       before (``signoff/pending``); the control draw passed (14 of 20
       against a bar of 14 in the bench run of ``4f8bab9``)
     - 1,680
   * - drc
     - not ended
     -
   * - levels
     - not reached
     -

The same layout's timing, from an earlier run of the slack, electrical and
clocks checks (``build/signoff/top_quick``)::

  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  figures: period_ns=7.348 setup_slack_ns=0.18566 hold_slack_ns=0.10455

Checks run again after the partition's run
------------------------------------------

After ``signoff-5`` passed, the checks that depend on it, and those whose
figures the stopped run could not write, ran on the same layout from commit
``c5cdd27`` (``--only lvs,levels,coverage,ir,power``, ``-j 4``, 16
minutes)::

  PASS  coverage     3 of 3 items passed, 373 s
  PASS  power        4 of 4 items passed, 481 s
  PASS  ir           2 of 2 items passed, 564 s
  PASS  lvs          11 of 11 items passed, 804 s
  PASS  levels       1 of 1 items passed, 0 s
  figures: power_mw=91.409

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Line coverage
     - 99.51% (1,223 of 1,229), no exclusions
   * - Branch coverage
     - 98.71% (535 of 542)
   * - Static IR drop
     - 0.088% on VDD, 0.117% on VSS (limit 1.0%)
   * - Power, ``+test=workload``, typical corner
     - 91.41 mW, partitions included
   * - LVS
     - 206,316 instances, 7,908 nets and 377 ports compared, no fault;
       ``map_lane`` found clean by ``signoff-5``
   * - levels
     - ``build/signoff/map_lane/report.json`` says PASS

Beyond the partition's points (``signoff-5``), coverage leaves out three
kinds of branch: the saturation of a counter field (no run fills one,
``counter_saturation`` in ``signoff/pending``), and the ``test_mode``
bypass of the reset synchronizers and of the lane resets, which the
functional bench never selects and the scan check uses.

Not run
-------

The top's DRC has no verdict. Its parts ``extra1`` and ``extra2`` ended
after 110 and 116 minutes (10 and 16 on the partition alone), so the
longest part, 53 minutes on the partition, is expected to take about ten
hours here. The pending row ``asarum_map:drc:*`` says so, with a reason
that starts with ``tool:``, because the setting that would leave the extra
rules out is judged on the top's own cells only.

Before the run was stopped at 09:47 UTC, five parts had written their
reports. The wells part and the extra parts 1, 2 and 5 found nothing. The
main rules' back-end part found 16,384 ``metal1_pin_Offgrid`` markers, the
most that a report holds, and no other rule. Every marker lies inside the
outline of one of the kit's SRAMs in the four partitions, for example at
(3612.159, 1396.58), inside ``u_lane3``'s drop context SRAM. The command
takes the kit's SRAMs as black boxes in the partition's own run, which
passed, but checks their layout where they sit inside a partition at the
top. The pending row gives this as its second reason.
