route-5: the middle SRAMs one row apart, on a grown partition
=============================================================

The kit's DRC deck marks the edge where the drop store and the add context
abut (``route-4``), so the floorplan now leaves one row (3.78 um) between
them, taken from the bands. The deck run by hand with ``run_drc.py --mp=4
--disable_extra_rules --no_density`` on a scratch build with the gap took
14 minutes and found only ``metal1_pin_Offgrid`` markers, all inside the
SRAM layout as the kit ships it::

  Violated rules are : {'metal1_pin_Offgrid'}

The partition had grown to 9,320 placed cells (182,694 um2), and ``make
abstract-map_lane gds-asarum_map`` rebuilt both levels on the current
netlists. The partition closed at once. The top's global route stopped on
one gcell just under ``u_lane3``, horizontal, at exactly its adjusted
capacity::

  violation type: Horizontal congestion
        comment: capacity:30 usage:30 congestion:1
        bbox = (2736.0000, 216.0000) - (2743.2000, 223.2000) on Layer -

The top now keeps no reserve on any horizontal layer, Metal3 included,
and routes with no overflow. With 10% or no reserve on Metal3 the same
database had none either. The top's run through finish took 56 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``map_lane``
     - ``asarum_map``
   * - Placed cells, setup slack at placement
     - 9,320, +1.717 ns
     - 6,255, +0.397 ns
   * - Setup slack, slow / fast, extracted
     - +1.385 / +3.042 ns
     - +0.184 / +2.448 ns
   * - Hold slack, slow / fast, extracted
     - +0.111 / +0.051 ns
     - +0.333 / +0.099 ns
   * - Hold cells, share of cell area
     - 473, 2.98%
     - 456, 3.38%
   * - SRAMs ahead of the registers, slow
     - 0.45 to 0.50 ns
     - 0.45 and 0.48 ns
   * - Overflow, router violations, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - Cells swapped by the electrical repair
     - 0
     - 5 hold cells, on 10 nets
   * - Cell area, utilization
     - 197,935 um2, 53.59%
     - 159,087 um2, 83.51%
   * - Wall time, make from synthesis
     - 66 s with the views
     - 56 s

The top's worst setup path runs from ``test_mode`` into ``u_lane3``
(+0.184 ns), which only the flow's mode times. The partitions' clock pins
are 1.33 ns to 1.41 ns ahead of the top's registers, against 1.32 ns inside
the partition. The routed partition netlist was proved equal to the RTL
with the project's equivalence job.

The top's netlist of this run was synthesized against the partition's slow
view of ``route-4``: make stamped the top's synthesis after the partition's
finish stage but before it wrote the new views. Synthesis therefore timed the
box by the earlier view, while every layout stage of the top read the new
one.

The sign-off command ran on the partition with the same fourteen check
groups as in ``route-4``, in 37 minutes, and all passed, DRC with no
marker in any of the deck's files and LVS in 302 s::

  PASS  drc          3 of 3 items passed, 2179 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
        note: density was not checked
  figures: ... setup_slack_ns=1.3747 hold_slack_ns=0.05673 timed_endpoints=8763

Not run: IR drop, density and metal fill, the rest of the partition's
sign-off, any sign-off check of the top (the project's two lists of open
items stop the command), the kit's decks and the strict antenna deck on the
top's GDS.
