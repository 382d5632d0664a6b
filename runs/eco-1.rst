eco-1: the kit update on both frozen layouts
============================================

The kit update bans every scan flop, every flop of drive 1 and every delay
cell, and raises the wire capacitance of Metal2 to Metal5 by 10% and of
both top metals by 5% (``doc/kit_update.rst``). Both frozen layouts of
``route-6`` (RTL of ``368e8e4``) held nothing else: every register was a
scan flop, and every hold cell a delay cell or a buffer.

.. list-table::
   :header-rows: 1

   * - Banned cells in the frozen layout
     - ``map_lane``
     - ``asarum_map``
   * - ``sg13g2_sdfrbpq_1``, ``sg13g2_sdfrbpq_2``
     - 1,801 and 8
     - 1,612 and 59
   * - ``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1``
     - 56, 97 and 169
     - 65, 44 and 267

First try
---------

The first stage script left the stored congestion markers of the frozen
flow's global route in the database. The routing stage read them back as
its own and stopped on two overflowing gcells over ``u_mapper.u_store``,
where the new route had none, as a warning of the router said. The
stage now drops every marker category first.

A ``--only`` run of the sign-off command on that partition then failed
three items:

* ``frozen``: the kit's cell LEF without the banned cells could not read
  the frozen DEF, so the kit update's configuration gives the updated
  Liberty and extraction rules and keeps the installed LEFs.
* ``electrical``, ``port_buffers``: seven ``add_num`` inputs met logic
  directly, because a hold delay cell behind each port buffer had been
  taken out. A delay cell on a port's net now becomes ``sg13g2_buf_1``
  instead (7 in the partition, 73 in the top).
* ``clock_tree`` under ``[frozen]``: every sink is rebuilt, so the table
  keeps only pins, pin order and outline.

A first whole run of the partition stopped at ``size`` and ``equiv``, which
could not read the frozen synthesis netlist's ``sg13g2_dfrbpq_1`` with the
updated Liberty. ``eco/synth_on_kit.py`` now writes it with the drive-2
twin.

Result
------

With the scripts of ``7069f62``, ``make eco`` took both levels from the
frozen databases to GDS and views in 50 s. The flow's figures, from
``runs/runs.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``map_lane`` frozen
     - ``map_lane`` updated
     - ``asarum_map`` frozen
     - ``asarum_map`` updated
   * - Cells (no fill)
     - 10,639
     - 13,779
     - 8,078
     - 11,015
   * - Cell area
     - 199,853 um2
     - 217,557 um2
     - 163,135 um2
     - 178,490 um2
   * - Utilization, routed
     - 53.52%
     - 55.17%
     - 83.61%
     - 83.88%
   * - Setup slack, slow
     - +1.522 ns
     - +1.491 ns
     - +0.220 ns
     - +0.487 ns
   * - Hold slack, fast
     - +0.065 ns
     - +0.074 ns
     - +0.102 ns
     - +0.022 ns
   * - Hold buffers, share of cell area
     - 2.65%
     - 5.39%
     - 3.90%
     - 9.04%
   * - Router violations, overflow
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The stage itself moved 1,201 frozen cells of the partition and 765 of the
top to make room, with the clock tree's 1,020 and 580 cells held.

Hold buffers took the place of the delay cells. In the kit's fast Liberty,
at the smallest load and input slew of its tables, ``sg13g2_buf_1`` gives
0.036 ns against 0.240 ns for ``sg13g2_dlygate4sd3_1``, at 7.26 against
16.33 um2, so the same hold costs about three times the area. The top, whose
counter SRAM inputs need the most hold, ends at 9.04% against the limit of
10%, which leaves little room. Its worst hold path at sign-off runs into
``u_counter_b.u_memory.u_macro``.

Checks on this layout
---------------------

* ``make eco-check``: no banned cell in either DEF, all 4 and 6 macros in
  their frozen place and orientation, hold buffers 5.39% and 9.04%.
* ``make scan-check-eco``: 4 of 4 partition chains and 19 of 19 top
  chains shift, through the new scan multiplexers.
* ``make flat-timing-eco``: ``func`` slow +0.122 ns setup, ``func`` fast
  +0.009 ns hold, ``shift`` +0.290 and +0.085 ns hold, all passed.
