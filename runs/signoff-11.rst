signoff-11: one make signoff from a clean checkout
==================================================

``make signoff`` ran on a clean clone of commit ``e116141``, with
``build/`` empty and a new ``HOME``, from 15:44 to 20:55 UTC. It
synthesized and laid out both levels from the RTL of ``368e8e4`` to GDS and
views, ran the whole sign-off of the frozen partition and top, the
project's own checks on them, the kit update on both frozen databases,
the whole sign-off of both updated levels and the own checks on those.
The frozen layouts and the updated partition came out byte for byte as
those of the working build (``route-6`` and ``eco-1``), so
``runs/signoff.csv`` took no new figure for them. The updated top is that
of ``eco-2``, and its recorded figures changed with it.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Wall time
   * - ``map_lane``
     - SIGNOFF PASS, 29 passed
     - 42 min
   * - ``asarum_map``
     - SIGNOFF PASS, 30 passed
     - 103 min
   * - ``map_lane_eco``
     - SIGNOFF PASS, 30 passed
     - 44 min
   * - ``asarum_map_eco``
     - SIGNOFF PASS, 31 passed
     - 93 min

Each run took the partition's passing run as the black box of the top's
DRC, in that order. The frozen top now meets its mutant bar (26 of 30,
bar 26), which ``signoff-8`` missed on an older testbench.

Own checks
----------

On the frozen layouts, after their two runs, every own check passed:

* ``make scan-check``: 4 of 4 partition chains and 19 of 19 top chains
  shift, 1,809 scan flops of 1,809 in the partition on a chain.
* ``make xprop-check``, ``make reset-check`` (0 violations among 587
  registers with an asynchronous reset) and ``make counter-check`` (every
  field saturates, and its copy with a wrapping adder fails as it must).
* ``make hold-share``: 2.65% in the partition, 3.90% at the top.
* ``make flat-timing``: ``func`` +0.186 ns setup at the slow corner and
  +0.047 ns hold at the fast corner, ``shift`` +0.318 and +0.091 ns hold.
* ``make target-check``: every item, among them port skew -0.288 ns slow
  and -0.101 ns fast, and IR drop 0.058% + 0.117%.

On the updated layouts: every own check passed on the same layouts, which are
those of ``eco-2``:

* ``make scan-check-eco``: 4 of 4 and 19 of 19 chains shift through the
  scan multiplexers.
* ``make flat-timing-eco``: ``func`` +0.500 ns setup at the slow corner
  and +0.041 ns hold at the fast corner.
* ``make eco-check``: no banned cell, every macro in its frozen place and
  orientation, hold buffers 5.39% and 6.49%.
* ``make target-check-eco``: every item, among them port skew -0.265 ns
  slow and -0.083 ns fast, and IR drop 0.051% + 0.126%.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``map_lane``
     - ``asarum_map``
     - ``map_lane_eco``
     - ``asarum_map_eco``
   * - Setup, hold (ns)
     - +1.444, +0.047
     - +0.186, +0.105
     - +1.381, +0.059
     - +0.500, +0.047
   * - Lines, branches covered
     - 99.40%, 99.12%
     - 99.51%, 98.71%
     - 99.40%, 99.12%
     - 99.51%, 98.71%
   * - Mutants, main and control draw
     - 27 of 30, 17 of 20
     - 26 of 30, 16 of 20
     - 27 of 30, 17 of 20
     - 26 of 30, 16 of 20
   * - Power on the workload, typical (mW)
     - 20.02
     - 91.41
     - 21.47
     - 99.92
   * - IR drop, worst rail
     - 0.058%
     - 0.117%
     - 0.051%
     - 0.126%
   * - Utilization, placed cells
     - 53.52%, 10,639
     - 83.61%, 8,078
     - 55.17%, 13,779
     - 83.89%, 10,683
   * - DRC, LVS
     - clean, clean
     - clean, clean
     - clean, clean
     - clean, clean

The coverage and mutant figures are the same in the frozen and updated
runs of a level, because both run the same testbench on the same RTL.

Worst setup paths
-----------------

The five worst setup paths of each level at the slow corner (1.08 V,
125 C) in mode ``func``, from the sign-off command's timing reports of this
run (``timing/func/slow_1p08V_125C/setup.rpt``). Skew is the capture
clock's arrival less the launch clock's.

.. list-table::
   :header-rows: 1

   * - Level
     - Slack (ns)
     - From, to
     - Skew (ns)
     - What limits it
   * - ``map_lane`` frozen
     - +1.444, +1.533
     - ``u_sequencer.seq_trib[6]`` to ``u_demapper.fill[7]``, ``fill[6]``
     - -0.10
     - Load and logic depth. The ``sg13g2_sdfrbpq_1`` drives 120 fF over
       six loads (0.85 ns with 0.76 ns slew), a ``buf_1`` behind it takes
       0.42 ns, and a ripple carry of 12 ``nor2``/``a21oi`` stages follows
       (23 cells in all)
   * -
     - +1.504, +1.520
     - ``u_slot_timer.phase[0]`` to ``u_add_side.visit_enable_bit``,
       ``u_lane_side.lane_enable_bit``
     - -0.14
     - Logic depth, 20 cells of the calendar decode
   * -
     - +1.603
     - ``u_drop_store.u_macro`` to ``u_drop_store.read_data[60]``
     - +0.34
     - The SRAM's clock-to-output of 5.46 ns
   * - ``map_lane`` updated
     - +1.381, +1.480, +1.486
     - ``u_desynchronizer.read_position[4]`` to ``drop_data[0]``, ``[2]``,
       ``[1]``
     - -0.13
     - Wire. Three single-drive cells drive 55 to 113 fF
       (``a22oi_1`` 0.93 ns, ``nor2_2`` 0.58 ns, ``o21ai_1`` 0.75 ns), and
       the new scan multiplexer adds 0.36 ns
   * -
     - +1.483, +1.498 (recovery)
     - ``rst_core_n`` to ``u_demapper.store_pending``,
       ``u_slot_timer.started``
     - none
     - A partition port: the input budget of 2.94 ns, then 17 buffers of
       the reset net (2.36 ns)
   * - ``asarum_map`` frozen
     - +0.186, +0.462, +0.558, +0.652, +0.695
     - ``u_register_file.address[0]`` to ``read_data[1]``, ``[23]``,
       ``[26]``, ``[2]``, ``[0]``
     - -0.32
     - Wire and skew. The APB read multiplexer gathers the register words,
       which lie along the partitions' pins over 3.7 mm. Single-drive cells
       drive 46 to 124 fF (``nand2b_1`` 0.80 ns, ``nand2_1`` 0.92 ns,
       ``buf_1`` 0.57 ns), and ``address[0]``, behind the capture gate, is
       clocked 0.32 ns after ``read_data``
   * - ``asarum_map`` updated
     - +0.500, +0.552, +0.557, +0.652, +0.701
     - ``u_register_file.address[0]`` to ``read_data[2]``, ``[23]``,
       ``[1]``, ``[26]``, ``[8]``
     - -0.30
     - The same multiplexer. ``address[0]`` drives 169 fF (0.68 ns), a
       ``buf_1`` 111 fF (0.65 ns) and an ``a22oi_1`` 80 fF (0.95 ns), and
       the scan multiplexer adds 0.27 ns

At the top, clocking ``address[0]`` (behind
``u_register_file.u_capture_gate``) with the read-data registers instead
of 0.30 ns later would give those paths that time, as long as the APB
address path into ``address[0]`` keeps its slack. Its three single-drive
stages on long nets take 2.3 ns of the path's 6.2 ns, so stronger drivers
there, or its last stages placed near ``read_data``, would gain part of
that. In the partition, the
desynchronizer's read multiplexer gains from sizing the drivers of its long
nets, and the demapper's fill adder from a stronger launching flop and a
faster carry, which the frozen RTL and synthesis fix. The SRAM path gains
only by clocking the SRAM earlier, at a cost in hold on its inputs. The
reset paths are set by the port budget of ``rst_core_n``.
