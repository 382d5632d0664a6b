place-5: both levels placed with repeaters on long top nets
===========================================================

The top's repair now limits every wire to 400 um before timing repair
(``max_wire_length`` in the top's settings). Both netlists had changed
again (the partition at 6,079 cells), so both levels were rebuilt with
``make place-map_lane abstract-map_lane place-asarum_map floorplan-check
floorplan-check-asarum_map``, in 22 s of wall time on four threads a
session.

The top now meets setup with +0.409 ns. Its worst path runs from
``test_mode`` through the test bypass of ``u_lane_reset2`` into
``u_lane2/rst_core_n``, timed by the partition's model. The reset path of
``place-4`` has +0.714 ns. On the database of ``place-4`` the repeaters
added 861 cells (6,738 against 5,877). The top netlist changed between the
runs as well, so the figures below do not separate them. The partition is
unchanged in method, and its figures moved with its netlist. Both
floorplan checks passed. Hold misses by about 0.2 ns at the SRAM data
inputs of both levels, as in ``place-1``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``map_lane``
     - ``asarum_map``
   * - Core
     - 845.28 x 1183.14 um
     - 3571.68 x 1481.76 um
   * - Utilization
     - 52.26%
     - 83.12% (partitions as macros)
   * - Cells
     - 7,629
     - 6,745
   * - Cell area
     - 149,893 um2
     - 150,178 um2
   * - Worst setup slack
     - +1.030 ns
     - +0.409 ns
   * - Worst hold slack
     - -0.200 ns
     - -0.199 ns
   * - Overflow
     - 0
     - 0

Not run: clock tree, routing, DRC, IR drop. The top's figures rest on the
partition's timing model from placement with ideal clocks, so they are
estimates.
