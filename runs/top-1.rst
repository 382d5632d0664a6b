top-1: first routed asarum_map
==============================

The top was placed, given its tree and routed in a scratch folder, with the
partition's views of ``route-1``. Three stops came first.

The tree stage stopped in the constrained check. Once the constraints are
read against a built tree, the port delays on ``pclk`` refer to a register
clock pin, and the timer lists the unread inputs as unconstrained
endpoints::

  Warning: There are 3 unconstrained endpoints.
    apb_paddr[0]
    apb_paddr[1]
    apb_penable

These three ports drive nothing, as the sign-off configuration allows, so
the check now passes over input ports without loads and names them in the
log.

Global routing then overflowed in 70 gcells, all at the mouths of the
channels above counter SRAM A and in the band beside the pin fields of both
counter SRAMs. Hold buffers on the SRAM data inputs belonged to no fence
and had been placed in the channel between lanes 0 and 1, 200 um above
their SRAM (``hold5114`` at 889.9, 325.1 um), so 64 data nets went up into
the channel and back. The second cause was the layer reserves of the
partition, which take half of Metal3 in a band only 130 um high. A global
route of the same database without reserves had no overflow.

.. list-table::
   :header-rows: 1

   * - Top global route
     - Overflowing gcells
   * - Partition reserves, new cells fenced by place only
     - 70
   * - Same, new cells also join their neighbours' fence
     - 115
   * - Partition reserves, no diodes
     - 42
   * - No reserves, diodes
     - 0
   * - 0.3 Metal2, 0.25 Metal3, 0.1 above, diodes
     - 0

Joining the neighbours' fence from anywhere moved one cell 979 um. It now
applies within 150 um of the fence. The top keeps the lighter reserves.

The finish stage failed to stream the GDS: the reader takes LEF paths from
the DEF's folder, and the partition's LEF was named by a relative path::

  Warning: Macro not found in LEF file: map_lane - creating dummy macro
  stream: FAIL, no layout for 1 cells, such as map_lane

Every path is now made absolute. The top's GDS then held 402 cells, the
partition's own layout among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Finish, extracted
   * - Setup slack, slow / fast
     - +0.464 / +2.319 ns
   * - Hold slack, slow / fast
     - +0.166 / +0.051 ns
   * - Hold cells
     - 413, 2.73%
   * - Router violations, antennas
     - 0, 0

The partitions' clock pins were 1.28 ns to 1.33 ns ahead of the top's
registers at the slow corner, against 1.30 ns of mean latency inside the
partition, so the tree builder had balanced them to the views. Not run:
DRC and LVS decks, the strict antenna deck, IR drop.
