place-2: top floorplan stops on the counter SRAM
================================================

The first top run with the partition's abstract stopped in the floorplan::

  ERROR: SRAM counter_a would lie under the lane_out pins of lane 0
  layout: asarum_map 1_floorplan failed, see build/asarum_map/1_floorplan.log

The floorplan then placed each counter SRAM with its east end just west of
the second lane's ``lane_out`` pins, and stopped when it reached under the
first lane's. The partition came out 853.44 um wide, so the space between
the two lanes' ``lane_out`` pins, less a margin of 20 um at each end, was
18 um shorter than the SRAM (784.48 um).

The SRAM needs no particular place along the band, since its pins face the
band and the output registers stand above it. Only the south edge below it
is lost for pins. The floorplan now centres each SRAM under the channel
between its two lanes, and moves a lane's ``sdh_out`` pin range out of the
SRAM's shadow to the side of its partition's centre (lane 1 to
1299.44 um to 1406.04 um, lane 3 to 3086.00 um to 3192.60 um). The fix was
checked in ``place-3``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (``place-3``)
   * - Stage reached
     - 1_floorplan, failed
     - 4_place
   * - Counter SRAM A
     - not placed
     - 504.96 um to 1289.44 um, MX
