route-1: first routed map_lane
==============================

The tree of ``cts-3`` was routed and finished in the scratch folder, on the
netlist of ``place-6``. Global routing with the layer reserves of the
partition (0.65 on Metal2, 0.5 on Metal3, 0.15 above) had no overflow, and
detailed routing took 10 s.

A repeat of the route stage left two spacing violations on TopMetal1 over
the add store and 25 antenna violations, because the router's own antenna
cure does not run while violations are left::

  Violations left: 2 Metal Spacing on TopMetal1.
    1 at ( 485.64 160.42 ) - ( 486.28 161.30 ): more nets than tracks
  [INFO ANT-0002] Found 25 net violations.

The route stage now runs up to three more rounds while either is left: it
adds diodes where antennas remain, takes the wires off the nets that the
violation report names and routes again. Here one round cleared both
(``cfg_lane_mode`` and ``scan_out[1]`` routed anew, 32 jumpers and one
diode added).

The first finish stage then stopped on ten supply pins: the four scan
output buffers and the SRAM clock buffer, which are made as database
objects, had never been joined to ``VDD`` and ``VSS``. Every stage that
adds cells now joins the supply pins again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route stage, estimated
     - Finish, extracted
   * - Setup slack, slow / fast
     - +1.648 / +3.096 ns
     - +1.717 / +3.171 ns
   * - Hold slack, slow / fast
     - +0.232 / +0.100 ns
     - +0.190 / +0.077 ns
   * - Hold cells
     - 500, 3.38%
     - 500, 3.38%
   * - Overflow, router violations, antennas
     - 0, 0, 0
     - 0 antennas

The GDS was streamed with KLayout and holds the one top cell ``map_lane``.
Not run: the kit's DRC and LVS decks, IR drop.
