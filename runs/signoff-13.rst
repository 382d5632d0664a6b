signoff-13: the strobe restart fix, signed off
==============================================

The strobe restart fix (``eco/strobe_restart.patch``, release 1.1) was
applied by the functional ECO (``make fix``, ``doc/functional_eco.rst``) to
the updated layouts of release 1.0 as the build of ``ecad29c`` rebuilt
them, and the two new configurations ran whole, one after the other,
with eleven jobs: ``make signoff-map_lane_fix signoff-asarum_map_fix
SIGNOFF_JOBS=11`` on 21 December, the partition from 16:22 to 17:05 UTC
at commit ``d0269ad``, the top from 17:06 to 17:36 at ``4c692b3``, which
adds only the top's DRC setting. Both said SIGNOFF PASS, and every own
check of the fixed layouts passed. Two later commits (``012b14d``,
``183ef1f``) changed the restart run, and the release runs (``release-2``)
ran the whole of both configurations again with them.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Wall time
   * - ``map_lane_fix``
     - SIGNOFF PASS, 30 passed
     - 43 min (DRC with the kit's extra rules 2,605 s)
   * - ``asarum_map_fix``
     - SIGNOFF PASS, 31 passed
     - 30 min (mutants 1,025 s)

The ECO
-------

The patch changes the slot timer and the calendar of ``map_lane``. The
ECO removed the old fan-in cones of the changed registers and copied in
those of the patched synthesis, with the three flops of the new run-on
count built as the kit update builds every flop, ``sg13g2_dfrbpq_2``
behind a ``sg13g2_mux2_1``, and stitched into chain 1 where ``started``
was. Only the new cells were placed, with every other cell locked, and
only the touched nets were routed again. The sign-off's ``frozen`` check
counts the changes against the kit update's partition::

    frozen fig {'cells_added': 285, 'cells_removed': 9, 'cells_resized': 0, 'cells_moved': 0, 'nets_rerouted': 262}

.. list-table:: Changed registers (``make fix-report``)
   :header-rows: 1

   * - Register
     - Change
     - Cells in its new cone
   * - ``u_calendar.cal_trib[0]`` to ``[6]``
     - clock gate enable
     - 9 each, shared
   * - ``u_calendar.cal_valid``
     - clock and data
     - 11
   * - ``u_slot_timer.phase[0]``
     - data
     - 9
   * - ``u_slot_timer.remaining[0]`` to ``[2]``
     - new
     - 9 to 10
   * - ``u_slot_timer.started``
     - removed
     -

Of the 285 cells added, 126 are spares and 126 their tie cells, 21 are
logic of the new cones, 6 are the new flops with their multiplexers, and
6 are buffers that the repair of the new logic added (five fanout
buffers and one hold buffer). The 9 removed are the old cones' 7 cells
and ``started`` with its multiplexer. No old cell moved or changed size.
Of the 262 nets routed again, 126 are the spares' ties. The router also
laid 60 nets anew whose pins did not change, three clock nets among
them, where the new wires took their tracks. The top's own layout did not
change at all: its DEF equals the kit update's byte for byte
(``make fix-check``).

The spare cells are 14 groups of nine (one ``sg13g2_dfrbpq_2``, two each
of ``sg13g2_nand2_2``, ``sg13g2_nor2_2`` and ``sg13g2_inv_2``, one
``sg13g2_mux2_2`` and one ``sg13g2_buf_2``), 1% of the 12,775 logic
cells, spread over the logic in proportion to its area (Floorplan, Spare
cells; the groups' places are in the integration notes). They are on no
scan chain, and the hold-buffer count leaves them out.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``map_lane_eco`` (``signoff-12``)
     - ``map_lane_fix``
     - ``asarum_map_eco`` (``signoff-12``)
     - ``asarum_map_fix``
   * - Setup slack (ns)
     - +1.381
     - +1.373
     - +0.500
     - +0.500
   * - Hold slack (ns)
     - +0.059
     - +0.060
     - +0.047
     - +0.047
   * - Hold buffers, share of cell area
     - 5.39%
     - 5.32%
     - 6.49%
     - 6.49%
   * - Power on the workload, typical (mW)
     - 21.47
     - 21.49
     - 99.92
     - 99.99
   * - IR drop, worst rail
     - 0.051%
     - 0.054%
     - 0.126%
     - 0.125%
   * - Mutants, main and control draw
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - Coverage, lines and branches
     - 99.40%, 99.12%
     - 99.40%, 99.12%
     - 99.51%, 98.71%
     - 99.51%, 98.72%

The partition's worst setup path is now the reset's recovery at the new
run-on count's flops. The stage reports of the ECO, in each sign-off mode
(``make fix-report``), moved the partition's ``func`` setup slack from
+1.493 to +1.453 ns at the slow corner and its hold from +0.074 to
+0.076 ns at the fast corner.

Own checks
----------

Every own check of the fixed layouts passed: the scan shift through the
partition's 4 chains and the top's 19 (chain 1 of each partition now 454
flops), the four-state check and the reset crossings on the patched RTL,
flat timing (+0.500 ns setup and +0.045 ns hold in ``func``), no banned
cell, every SRAM in its frozen place, hold buffers of 5.32% and 6.49%,
the strict antenna deck on the top's GDS, the equivalence of the fixed
partition with the patched RTL and its test on the unpatched partition,
and every target, among them port skew of -0.242 ns slow and -0.099 ns
fast and IR drop of 0.054% + 0.125%::

    PASS port skew slow         -0.242 ns through u_lane1/cfg_add_en[80] (limit 0.30 ns)
    PASS port skew fast         -0.099 ns through u_lane3/evt_bip[2] (limit 0.30 ns)
    PASS ir drop                partition 0.054% + top 0.125% = 0.180% (limit 1.5% and 1%, 2.5% together)

The top's ``frozen`` table starts from the kit update's netlist, because
the sign-off takes no start layout equal to the final one; the byte
comparison of the DEF files stands in for its layout items
(``signoff/pending``).

Layouts
-------

The GDS of every configuration, from the build of ``ecad29c`` (release
1.0's layouts) and of the fix on it, so that a later rebuild can be
compared with it:

.. list-table::
   :header-rows: 1

   * - File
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
     - ``82c824918e02b56f54e4d69a1c59dbf320920b6b2a038a51cfe487e2c47713bb``
   * - ``build/asarum_map/fix/final.gds``
     - ``5f065287fd6f2ddcd89b15d32eff21bbfc5bd35652863fc5c9cbff14cc64c49d``

``signoff-12`` recorded no checksum, so the first four can't be compared
with its GDS byte for byte. Their stage figures equal those of
``signoff-12``'s build, and the flat timing, clock insertion and stage
timing of this build gave that run's figures.

Not run
-------

No clean-checkout ``make signoff`` has run the six configurations
together yet. Release 1.0's four configurations were not run again here.
