Functional ECO
==============

Five fixes to ``map_lane`` are applied together as one functional ECO to
the kit update's routed layouts of both levels. Each is a unified diff
against ``rtl/`` in ``eco/``, applied in this order:

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``eco/strobe_restart.patch``
     - The slot timer's one-bit ``started`` register becomes a three-bit
       ``remaining`` count of the slots that may still run without a
       strobe, and the calendar steps and loads ``cal_valid`` only in a
       slot that opened with a strobe.
   * - ``eco/vc_position.patch``
     - The demapper takes each byte's VC position from its frame, its TU
       byte index and the pointer with the multiframe's justification, in
       place of a count of the VC bytes received.
   * - ``eco/pointer_runs.patch``
     - The pointer interpreter counts NDF enabled in range in a row, enters
       LOP at the eighth, and restarts its other runs at every change of
       state.
   * - ``eco/desync_epoch.patch``
     - The desynchronizer keeps the lane's enable epoch of its last visit in
       word B and restarts a tributary at its first visit in a new epoch.
   * - ``eco/restart_fill.patch``
     - The demapper checks and writes a byte against an empty store while
       the desynchronizer's epoch in word B is old, since that first visit
       restarts the store from the write pointer before the byte.

The top's logic does not change. Release 1.0 keeps its RTL, scripts and
layouts, so ``make eco`` redoes nothing after a build of the fix, and the
four released GDS files keep their checksums. Nothing in ``rtl/`` changes.

Building the fix
----------------

You build both levels with::

  make fix

Each step below reruns only when the content of its inputs changes, as the
kit update's stages do.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Folder
   * - ``make fix-rtl``
     - a copy of ``rtl/*.sv`` with the patches applied in order
     - ``build/fix/rtl``
   * - ``make synth-fix``
     - the patched partition, synthesized with the release's script and
       constraints
     - ``build/fix/map_lane``
   * - ``make fix-map_lane``
     - the patch, the partition's ECO stages, its LEF and one timing view a
       corner
     - ``build/map_lane/fix``
   * - ``make fix-asarum_map``
     - the top on the fixed partition's views and GDS, with its own views
     - ``build/asarum_map/fix``
   * - ``make equiv-map_lane-fix``
     - equivalence of the fixed partition's netlist with the patched RTL
     - ``build/map_lane/fix/equiv``
   * - ``make fix-report``
     - figures of both levels before and after the fix
     - ``build/fix/report``

Every layout stage runs on the updated kit (``build/kit/platform``) and
writes a database, a DEF and a log into the level's ``fix`` folder. The
partition's finished files are ``final.def``, ``final.v``, ``final.spef``
and ``final.gds``, with ``views/map_lane.lef`` and
``views/map_lane_{fast,typ,slow}.lib``. The top writes the same set, and
its GDS holds the fixed partition's GDS.

The patch
---------

``eco/cone_patch.py`` reads the released and the fixed synthesized netlists
of the partition and compares, by name, what each register loads and how
it is clocked. Synthesis keeps every register under its RTL name, so the
names match. A register is changed when its data input computes another
function of the registers, ports and SRAM outputs, when its clock gate's
enable does, or when it moves to another clock gate or off one. Registers
that only one netlist has are added or removed. The comparison simulates
both cones together, exhaustively up to 13 inputs and with 8,192 random
vectors above that. The equivalence check at the end, not this comparison,
proves the result.

For each changed input the patch takes the fixed netlist's cone back to the
registers, ports and SRAM outputs. Buffers that synthesis put in for fanout
are left out. The patch is written as Tcl lists to
``build/map_lane/fix/patch.tcl``, with the changed registers and their cone
sizes in ``patch.txt``.

Synthesis groups registers behind clock gates of up to eight bits and
numbers the gates in order, so a fix can move many kept registers to a gate
of another name. A register that moves to a gate of the released netlist
takes that gate. A gate that only the fixed netlist has is built new, with
its enable cone, clocked like the released gate that its first register
leaves. A released gate that the fixed netlist no longer has is removed
with its enable cone, once every register behind it has moved. The patch
refuses a register that keeps its name but changes its reset value, and
stops with the register's name.

The partition's stages
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - ``5_patch``
     - ``flow/fix/5_patch.tcl``
     - the patch and the spare cells on the kit update's
       ``8_finish.odb``, placement of the new cells, repair, global route
       of the changed nets
   * - ``6_route``
     - ``flow/fix/6_route.tcl``
     - fill, detailed route, repair of router and antenna violations
   * - ``6_timing``
     - ``flow/fix/6_timing.tcl``
     - setup and hold repair on the extracted wires, placement and routing
       of what it adds
   * - ``7_eco``
     - ``flow/map_lane/7_eco.tcl``
     - the release's electrical repair
   * - ``8_finish``
     - ``flow/map_lane/8_finish.tcl``
     - the release's checks, netlist, extraction and GDS
   * - views
     - ``flow/map_lane/9_abstract.tcl``
     - the LEF and one timing view a corner, each in a session of its own

``5_patch`` applies the patch in this order:

#. The old cones go. Walking back from every changed input, it removes each
   logic cell whose loads all lie in the old cones, hold buffers and tie
   cells included. A cell that other logic still reads stays. Registers,
   clock gates, clock tree cells and port buffers never go. A register's
   changed input is the data input of its scan multiplexer, also where
   hold repair put buffers between the multiplexer and the flop.
#. A removed register goes with its scan multiplexer. Only scan chain
   loads may still read it, or the stage stops.
#. New clock gates are added, each driving its registers through a
   ``sg13g2_buf_4``, as the clock tree drives those of the released gates.
#. Each new register is built as the kit update builds its flops: a
   ``sg13g2_dfrbpq_2`` behind a ``sg13g2_mux2_1`` named
   ``NAME_scan_mux``. It takes the reset and scan enable nets of the
   removed register of its module, or of a kept one, and its clock from
   that register or from its own gate. A register without a reset holds
   ``RESET_B`` high by a ``sg13g2_tiehi`` of the patch.
#. The chains are closed: the new registers go where their anchor stood,
   and every chain that ran through a removed register that anchors none
   runs past it. Every chain keeps its ports, its head and its tail.
#. The new logic cells are added under ``eco_`` names in their module. A
   cone input is found in the layout by register name (its ``Q`` net), by
   port (the net behind the port's buffer) or by SRAM pin.
#. Registers that change gate, or leave one, take the nearest leaf net of
   their new branch. Clock gates that lost every register go with the
   buffers of their branch and their enable cones.

Every new load on an old net goes to a net with fewer than eight loads,
the constraints' fanout limit, and else to the nearest net of the same
buffer tree that has room. Each new cell is first put at the middle of the
placed cells that it connects to. Global placement then spreads the new
cells from there, with every other cell locked and a target density of 0.7,
above the routed partition's 56%, and they are legalized. The first step
alone left chains of new cells that each read a sequencer output near the
sequencer, so that paths into the demapper ran there and back
(``runs/fix-3.rst``).
The old cells of the changed modules (the
demapper and the desynchronizer, ``patch_movable`` in
``flow/fix/settings.tcl``) may shift to make room, and their nets are
routed again, while every other cell stays locked. A register that hangs
straight on a gate or the clock port then moves to the leaf of that branch
nearest to where it was placed, and clock buffers left without loads go.
The spares are placed after the patch.

Repair then runs with every old cell and every net that the patch left
alone marked ``dont_touch``, so that only the new logic and the nets it
joins can change. It aims at 1.0 ns of setup slack at placement, because
the routed wires of the patch took up to 1.1 ns from its paths. Old cells
that repair shifted are put back, and the new cells are legalized around
them. Every net whose pins changed loses its wires and is routed again, in
up to twelve rounds of router and antenna repair. The stage stops if an
old cell outside the changed modules moved.

``6_timing`` repairs setup, then hold with a margin of 0.05 ns, on the
routed and extracted partition. Old cells keep their place and size, but
repair may buffer any net, because a new clock leaf of a patch register can
move hold on an old path into it, such as a scan chain link. What repair
adds is legalized with every old cell locked, and the nets of the changed
cells are routed again.

Spare cells
-----------

The partition gets spare cells for later metal-only fixes, about one for
every hundred logic cells. Logic cells are the standard cells other than
fill, decaps, diodes and the clock tree's buffers and gates. The spares
come in groups of nine.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In each group
   * - Flip-flop
     - ``sg13g2_dfrbpq_2``
     - 1
   * - NAND2
     - ``sg13g2_nand2_2``
     - 2
   * - NOR2
     - ``sg13g2_nor2_2``
     - 2
   * - Inverter
     - ``sg13g2_inv_2``
     - 2
   * - 2:1 multiplexer
     - ``sg13g2_mux2_2``
     - 1
   * - Buffer
     - ``sg13g2_buf_2``
     - 1

The groups spread over the rows, which stop at the SRAMs' halos. Each run of
rows with the same ends (a band between two SRAMs, the west column beside
them, the south strip) gets groups in proportion to its area, on a grid of
about square cells. Each spare has a ``sg13g2_tielo`` of its own that ties
every input low, and its outputs stay open. A spare flop is the exception:
its clock comes from the nearest leaf of the free clock tree, so that a
fix that uses it needs no clock wire of its own and no register is left
unclocked, and its reset is tied low, so it holds 0. Spares are named
``spare_NN_KIND``, with ties ``spare_NN_KIND_tie``. No spare is on a scan
chain (the scan check takes them by name, ``make scan-check-fix``), and none
is named as hold repair names its buffers, so the hold-buffer share leaves
them out. Every spare other than the flops, and every tie, is
``dont_touch``. ``build/map_lane/fix/spares.txt`` lists the groups.

The top
-------

The top's logic does not change. ``eco/same_abstract.py`` compares the
fixed partition's LEF with the kit update's, and the top's stage runs only
if size, class and every pin are the same. The top's routed database then
stays as the kit update left it, and goes through the release's electrical
repair, finish and view stages with the fixed partition's timing views and
GDS (``LANE_DIR`` points at ``build/map_lane/fix``). If the new views break
timing at the top, ``make fix-report`` shows it, and the top needs an ECO
repair of its own, which the flow does not hold.

Checks
------

``make fix-check`` runs every check below except the report, then looks for
banned cells, compares the macros' places with the kit update's and checks
the hold-buffer share of both fixed levels.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``make equiv-map_lane-fix``
     - the fixed partition's netlist against the patched RTL, with
       ``scan_en`` held low and the scan outputs taken off, as for the
       release
   * - ``make equiv-map_lane-fix-test``
     - the kit update's partition, which lacks the fix, must come out
       unequal to the patched RTL
   * - ``make fix-test``
     - the patch and abstract scripts on small cases, bad ones included
   * - ``make scan-check-fix``
     - scan shift through the fixed partition's chains, spare flops off
       them
   * - ``make fix-report``
     - slack in the func and shift modes at the slow and fast corners,
       hold-buffer share, cells and nets that differ, router violations,
       the changed registers and the spare groups

The sign-off configurations of the fixed layouts are not part of this
flow.
