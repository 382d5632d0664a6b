place-1: first placement of map_lane
====================================

The synthesized partition (6,089 cells, 1,466 registers) went through
floorplan, scan replacement, grid, placement and the abstract with the
layout make rules, in 7 s of wall time on four threads. Every stage
passed, and so did the floorplan check.

Timing is met at placement with ideal clocks. The worst setup path runs
from ``cfg_lane_mode`` to ``u_desynchronizer.credit_sum[20]``, +1.198 ns.
Hold misses by 0.203 ns at the SRAM data inputs::

  u_mapper.u_add_side.store_data[19]/Q  ->  u_mapper.u_store.u_macro/A_DIN[19]
   -0.450   A_CLK, 0.5 ns early by the constraints
    0.946   library hold time
   -0.203   slack (VIOLATED)

The data leaves its register 0.29 ns after the clock, and the SRAM asks
for 0.95 ns of hold at the slow corner, so the 0.5 ns clock offset does
not cover it. This is left to hold repair after the clock tree.

The outline adds 6.5% to the measured cell area for what placement adds.
Placement added 8.0% here: 650 tie cells, one for each tied pin (the SRAM
wrappers tie the BIST inputs), 90 repair buffers and the four scan output
buffers. The placed utilization is 52.25%, against 53.1% that the outline
would have given without the allowance.

The west column is 61.28 um wide, because the netlist holds about half of
the planned cell area. Repair reported 215 SRAM outputs (``A_DOUT``) over
the capacitance limit of the SRAM's Liberty, less the repair margin, with
a single register on each. That is not judged at placement and is left
open for the routed check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 845.76 x 1183.14 um
   * - Utilization
     - 52.25%
   * - Cells
     - 7,619
   * - Worst setup slack
     - +1.198 ns
   * - Worst hold slack
     - -0.203 ns
   * - Overflow
     - 0

Not run: clock tree, routing, DRC, IR drop.
