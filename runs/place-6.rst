place-6: repeat run on the latest netlists
==========================================

Both levels were rebuilt on the netlists synthesized after ``place-5``
(the partition's measured cell area is 139,507 um2) with the same flow,
whose scripts had changed only in their comments. The run took 23 s.
The same netlists were then copied aside and run twice more through the
make rules into scratch folders. Both runs gave the same placed DEF of
the partition, byte for byte apart from the file header, and the same
figures at both levels, so the flow repeats at four threads.

The partition's worst setup path is now the SRAM read, from
``u_drop_context.u_macro`` to its read register ``read_data[19]``,
+1.750 ns. The top's runs from ``scan_en``, which the constraints leave
free in the flow, into ``u_lane2``, +0.645 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``map_lane``
     - ``asarum_map``
   * - Core
     - 846.24 x 1183.14 um
     - 3575.52 x 1481.76 um
   * - Utilization
     - 52.26%
     - 83.09% (partitions as macros)
   * - Cells
     - 7,569
     - 6,605
   * - Worst setup slack
     - +1.750 ns
     - +0.645 ns
   * - Worst hold slack
     - -0.172 ns
     - -0.198 ns
   * - Overflow
     - 0
     - 0

Not run: clock tree, routing, DRC, IR drop.
