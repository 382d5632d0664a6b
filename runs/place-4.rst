place-4: top reset path misses after a new netlist
==================================================

Both levels were rebuilt with ``make place-map_lane abstract-map_lane
place-asarum_map floorplan-check`` after new synthesized netlists arrived
(the partition at 6,112 cells, and the top synthesized against the
partition's timing model). The partition placed with +1.237 ns of setup
slack. The top missed by 0.705 ns on two paths::

  Startpoint: test_mode (input port clocked by clk_core)
  Endpoint: u_lane_input3.lane_strobe$_DFF_PN0_ (recovery check)
     2.900    2.900 v input external delay
     0.274    3.320 ^ u_core_reset._01_/X (sg13g2_mux2_2)
     ...      13 repeaters, all but four of them sg13g2_buf_2
     0.857    7.036 ^ load_slew3157/X (sg13g2_buf_2)
     0.287    7.323 ^ u_lane_input3.lane_strobe$_DFF_PN0_/RESET_B
    -0.705   slack (VIOLATED)

The path runs from ``test_mode`` through the test bypass of the core reset
synchronizer in the south band to the lane input registers of lanes 2 and
3 in the north strip, about 1.3 mm up and 1.5 mm across. The constraints
leave ``test_mode`` free in the flow with 2.9 ns of input delay, so the
reset tree has about 3.7 ns. The same registers of lanes 0 and 1 met with
+0.695 ns. Timing repair had built the far branch as a chain of small
buffers with long wires between them, up to 0.86 ns a stage. No logic is at
fault, so the RTL needs no change.

The fix is in ``place-5``: repair now puts a repeater at least every 400 um
on every net before timing repair. The scratch trial on the same database
gave these figures:

.. list-table::
   :header-rows: 1

   * - Top placement
     - Setup slack
     - TNS
     - Cells
   * - Timing repair, as in ``place-4``
     - -0.705 ns
     - -1.409 ns
     - 5,877
   * - Design repair only, no timing repair
     - -1.137 ns
     - -22.029 ns
     - 6,016
   * - Repeaters every 400 um, then timing repair
     - +0.560 ns
     - 0
     - 6,738
