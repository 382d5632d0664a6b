fix-1: the strobe restart fix on the updated layouts
===================================================

The figures of this record belong to the first version of the patch,
whose run-on count reset to four. The review changed it to a count down
from four that reset clears, and ``runs/signoff-13.rst`` records the ECO
of that version and its sign-off.

This run applied the strobe restart fix (``eco/strobe_restart.patch``) to
the kit update's routed layouts of both levels as a functional ECO
(``doc/functional_eco.rst``), with the scripts of ``c7dfc78``. ``make
fix-check`` and ``make fix-report`` took the partition from the kit
update's ``8_finish.odb`` to GDS and views in about 40 s and the top in
about 25 s. Afterwards ``make eco`` redid nothing, and the four released
GDS files kept their checksums (``31a397d2`` and ``fbcf16dd`` frozen,
``c95649d7`` and ``0fbf1702`` updated).

The patch
---------

Synthesis of the patched RTL changed 12 registers against the released
netlist and removed one. ``phase[1]`` and ``phase[2]`` keep their
function, because a phase that leaves 0 always goes to 1. ``cal_trib``
keeps its data cone and changes only through its two clock gates' enable,
while ``cal_valid`` leaves its clock gate and loads through a multiplexer
in its data cone. ``quiet[2]`` resets to one, and the kit has no set flop
but the banned ``sg13g2_sdfbbp_1``, so synthesis holds it inverted in a
reset flop.

.. list-table::
   :header-rows: 1

   * - Register
     - Change
     - New cells in its cone
   * - ``u_calendar.cal_trib[0]`` to ``[6]``
     - clock gate enable (``clockgate$_1``, ``clockgate$_2``)
     - 4 each
   * - ``u_calendar.cal_valid``
     - off its clock gate, new data
     - 6
   * - ``u_slot_timer.phase[0]``
     - data
     - 7
   * - ``u_slot_timer.quiet[0]``, ``[1]``, ``[2]``
     - new
     - 7, 8 and 9
   * - ``u_slot_timer.started``
     - removed
     - none

The cones share their cells, so the partition got 19 new logic cells,
three flops with their scan multiplexers and six repair buffers (one of
them a hold buffer). Seven cells of the old cones were read by nothing
else and went with ``started`` and its multiplexer. ``quiet[0]`` to
``[2]`` took ``started``'s place on its chain, whose length went from 452
to 454. ``cal_valid`` moved to ``clknet_leaf_131_clk_core``.

.. list-table::
   :header-rows: 1

   * - Change against the kit update
     - ``map_lane``
     - ``asarum_map``
   * - Cells added (spares and ties included)
     - 283
     - 0
   * - Cells removed
     - 9
     - 0
   * - Old cells resized or moved
     - 0
     - 0
   * - Nets routed again by the ECO (126 of them the spares' ties)
     - 192
     - 0
   * - Nets rewired by the router with the same pins
     - 66
     - 0

Spare cells
-----------

The partition holds 12,775 logic cells, so it got 14 groups of nine
spares (126, with a tie cell each).

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - ``sg13g2_dfrbpq_2``
     - 14
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_inv_2``
     - 28 each
   * - ``sg13g2_mux2_2``, ``sg13g2_buf_2``
     - 14 each
   * - ``sg13g2_tielo``
     - 126

Seven groups lie in the drop band between the drop store and its context,
five in the add band, one in the west column beside the middle SRAMs and
one in the south strip (``build/map_lane/fix/spares.txt``).

Timing
------

The figures below come from ``make fix-report``, which times each finished
layout on its extraction in the func and shift modes of the constraints
(``scan_en`` and ``test_mode`` held), with both corners loaded.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``map_lane`` updated
     - ``map_lane`` fixed
     - ``asarum_map`` updated
     - ``asarum_map`` fixed
   * - func setup, slow
     - +1.493 ns
     - +1.468 ns
     - +0.795 ns
     - +0.795 ns
   * - func setup, fast
     - +3.080 ns
     - +3.045 ns
     - +2.501 ns
     - +2.501 ns
   * - func hold, slow
     - +0.180 ns
     - +0.187 ns
     - +0.137 ns
     - +0.137 ns
   * - func hold, fast
     - +0.074 ns
     - +0.076 ns
     - +0.045 ns
     - +0.045 ns
   * - shift setup, slow
     - +22.803 ns
     - +22.801 ns
     - +28.795 ns
     - +28.801 ns
   * - shift hold, fast
     - +0.094 ns
     - +0.093 ns
     - +0.102 ns
     - +0.102 ns
   * - Hold buffer share
     - 5.39%
     - 5.32%
     - 6.49%
     - 6.49%
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Utilization
     - 55.17%
     - 55.47%
     - 83.89%
     - 83.89%

The partition's worst setup path in func mode is now the reset's recovery
at the three new flops, through the buffer that served ``started`` alone.
The top's own cells and wires did not change, and its DEF equals the kit
update's. A sign-off run of ``slack`` and ``electrical`` alone, from
configurations kept outside the repository, passed both levels: the
partition at +1.394 ns setup and +0.061 ns hold, against +1.381 ns and
+0.059 ns in the kit update's sign-off record, and the top at +0.500 ns and
+0.047 ns, as in that record.

The sign-off's ``parasitics`` check then failed on the partition: 16 of
14,267 loaded nets, every one with a pin of a new cell, had partial
parasitics. The new cells carried their names with bare brackets
(``u_slot_timer.quiet[0]$_DFFE_PN0P_``), where the netlist reader stores
the released ones escaped (``pass\[39\]$_DFF_P_``), so the extraction's
pins did not meet the netlist's. The ECO now escapes the brackets of every
name it gives (``flow/fix/cones.tcl``). Rebuilt that way, the partition's
stage figures above are unchanged, and the sign-off's ``parasitics``,
``routing``, ``antenna``, ``frozen``, ``equiv`` and ``rtl`` checks pass, with
setup +1.388 ns and hold +0.061 ns.

Checks
------

``make equiv-map_lane-fix`` proved the fixed partition's netlist equal to
the patched RTL (exit 0). The same check on the kit update's
partition came out unequal (exit 1), as ``make equiv-map_lane-fix-test``
expects. The scan shift passed on all four chains with the 14 spare flops
off them, no banned cell is left at either level, the macros stand in
their places, and ``make fix-test`` passed 11 of 11 cases.

First tries
-----------

The patch first stopped on ``cal_valid``, which the fixed synthesis takes
off its clock gate. The patch now moves such a register to the nearest
leaf of the free clock tree.

With their clocks tied low, the 14 spare flops stopped the release's
finish stage, whose constraint check found them unclocked. A spare flop
now takes its clock from the nearest leaf of the tree, with its data and
reset tied low.

The scan shift check counted the spare flops as flops without scan. It now
takes a pattern of spare names (``SCAN_SPARES``), and still fails on any
other flop off the chains.

A lattice over the whole core put no spare group in the west column. The
groups now go to each run of rows in proportion to its area.

The first complete run put every new load on an old signal onto the
signal's first net. Repair then buffered four nets, the router rewired 86
untouched nets (among them ``sram_clock`` and ``clknet_0_clk_core``), and
the partition lost 51 ps of setup and 8 ps of hold at the fast corner. The
new loads now go to a net of the signal's buffer tree with room under the
fanout limit, where there is one.

Open
----

* The router still rewired 66 nets whose pins did not change, among them
  the clock net ``clknet_1_0_0_clk_core`` and one gated leaf, while it
  cleared its own violations. Hold and setup stayed within the figures
  above.
* Legalization moved ``u_calendar.eco_37`` 78 um from its seed, since no
  place nearer was free.
* Repair buffered the ``Q`` nets of ``phase[0]`` to ``phase[2]`` and the
  strobe port's net, which the new cones push over the fanout limit, so
  some old loads now sit behind a new buffer.
* The top would need an ECO repair if the fixed views broke its timing.
  They did not, and the flow holds no such repair.
* No simulation of the fix ran, neither of the patched RTL nor of the
  layout netlist. The equivalence proof is the only check of its function.
* The sign-off configurations of the fixed layouts are not written, so no
  whole sign-off ran. ``rtl`` may not follow ``quiet[2]``, which is held
  inverted, and ``frozen`` must allow the removed and added cells.
