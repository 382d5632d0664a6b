place-3: both levels placed
===========================

Both levels ran from their synthesized netlists through placement with
``make place-map_lane abstract-map_lane place-asarum_map
floorplan-check-map_lane floorplan-check-asarum_map``, in 20 s of wall time,
four threads for every layout session. Since ``place-1`` the placement
stage also checks that every macro is fixed, inside the core, on the
manufacturing grid and clear of the others. The partition's figures are
the same as in ``place-1``.

The top reads the partition's abstract: its LEF, with every layer up to
TopMetal1 blocked, and a timing model of each corner, written one corner a
session from the constraints without the driving cell. The worst top path
runs from ``test_mode``, which the constraints leave free in the flow,
through the reset wrapper to ``u_lane_input3.lane_strobe``, +0.650 ns. The
worst hold miss is at ``u_counter_b.u_memory.u_macro/A_DIN[3]``, 0.199 ns,
for the reason given in ``place-1``.

The floorplan check passed at both levels::

  PASS utilization    52.25% of a 1000652 um2 core (target 52 +- 1)
  PASS aspect         height / width = 1.399 over 845.76 x 1183.14 um (target 1.4, north-south)
  PASS scan chains    1466 flops, clk_core 366/366/367/367
  PASS scan chains    1666 flops, clk_core 790/790, pclk 86
  PASS lane chains    32 of 32 partition scan pins reach their top ports

The early sign-off run on the partition's placed DEF ended SIGNOFF PARTIAL
with lock, sdc and constrained passing.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``map_lane``
     - ``asarum_map``
   * - Die
     - 853.44 x 1190.70 um
     - 3581.28 x 1489.32 um
   * - Cells
     - 7,619
     - 5,924
   * - Worst setup slack
     - +1.198 ns
     - +0.650 ns
   * - Worst hold slack
     - -0.203 ns
     - -0.199 ns
   * - Overflow
     - 0
     - 0

The top netlist was synthesized before the partition's timing model
existed, so it was built with ``map_lane`` as a box without timing. Not
run: clock tree, routing, DRC, IR drop.
