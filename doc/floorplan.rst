Floorplan
---------

The partition ``map_lane`` is a column of four SRAMs on its east side with
the logic between them, and the top ``asarum_map`` is a row of four
partitions between a north strip and a south band. The flow derives every
size below from the netlist and the settings of each level
(``flow/map_lane/settings.tcl``, ``flow/asarum_map/settings.tcl``), so the
numbers change with the RTL. The figures quoted here come from run
``route-6`` (see ``runs/runs.csv``), on the frozen RTL of commit
``368e8e4``, whose partition holds about 9,400 placed cells against the
15,000 planned, unless a figure names another run.

.. image:: layout_map_lane.png
   :alt: map_lane after detailed routing

The picture shows ``map_lane`` of run ``route-6`` after detailed routing and
fill, with the supply straps left out. It is drawn by
``scripts/layout_image.py`` (``make layout-image``, and ``make
layout-image-asarum_map`` for the top).

Partition outline
~~~~~~~~~~~~~~~~~

The core holds the standard cells and the four SRAMs at 52% utilization
after placement, with a height of 1.4 times its width. You get the core
area from the cell area of the synthesized netlist, in which every flop
counts at the size of its scan version, plus 6.5% for the cells that
placement adds (a tie cell for every tied pin, port and repair buffers and
the scan output buffers). The width is rounded to the site (0.48 um) and
the height to the row (3.78 um). The die is the core plus one site on the
west and east and one row on the south and north.

The clock tree and hold repair add about 9% to the placed cell area, so
the routed partition stands at about 53.6%. The utilization target is
held at placement, where the floorplan check runs.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cell area, flops as scan flops
     - 171,916 um2
   * - Cell area with the placement allowance
     - 183,091 um2
   * - Four SRAMs, 784.48 x 118.78 um each
     - 372,722 um2
   * - Core
     - 873.60 x 1224.72 um (height / width 1.402)
   * - Die
     - 881.28 x 1232.28 um
   * - Utilization after placement
     - 52.10%
   * - Utilization after routing, fill excluded
     - 53.52%

SRAMs and bands
~~~~~~~~~~~~~~~

The SRAMs end flush with the east core edge. Each pair faces its logic
band, so every pin row looks at the registers that use it. The drop store
and the add context stand back to back, one row (3.78 um) apart, since
neither has pins on the facing edges. Abutted, they broke the kit's rules
M2.b and NW.b1 along the shared edge (``route-4``).

.. list-table::
   :header-rows: 1

   * - SRAM
     - Instance
     - Orientation
     - Pins face
     - Lower edge
   * - Drop context
     - ``u_drop_context``
     - R0
     - south, into the drop band
     - 1109.72 um
   * - Drop store
     - ``u_drop_store``
     - MX
     - north, into the drop band
     - 620.50 um
   * - Add context
     - ``u_mapper.u_context``
     - R0
     - south, into the add band
     - 497.94 um
   * - Add store
     - ``u_mapper.u_store``
     - MX
     - north, into the add band
     - 73.78 um

The south strip below the add store is fixed at 70 um, for the output
registers and the routes to the south pins. The height that remains after
the SRAMs and the row between the middle pair is shared
55% to the drop band (demapper and desynchronizer, 370.44 um) and 45% to
the add band (mapper, 305.38 um). The west column, which carries the
sequencer and the routes between the bands, is whatever the core width
leaves beside the SRAMs: 89.12 um. It reaches the planned
width of about 180 um only when the cell area approaches the 330,000 um2
that the outline was planned for.

Rows are cut 10 um around every SRAM, so no cell lies in that halo. The
grid of each SRAM has a halo of 2 um, which keeps the rails beside the
halo connected to the straps.

Partition pins
~~~~~~~~~~~~~~

All pins are on Metal4. The lane inputs sit on the north edge over the
west column, 12 um apart from 24 um, in the order of their names, so the
top can place its input registers and ``sdh_in`` pins straight above them.
Every other port is on the south edge, in the range of its group below. A
port takes the first group that matches it, and the floorplan stops on a
port that matches none. Every port has a buffer beside it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Range (fraction of the die width)
   * - ``lane_in_*``
     - north
     - 24 um to 156 um east of the west core edge
   * - ``drop_*``
     - south
     - 0.02 to 0.14
   * - ``add_*``
     - south
     - 0.14 to 0.30
   * - ``lane_out_*``
     - south
     - 0.30 to 0.42
   * - ``rst_core_n``
     - south
     - 0.47 to 0.49
   * - ``clk_core``
     - south
     - 0.49 to 0.51
   * - ``scan_*``, ``test_mode``
     - south
     - 0.51 to 0.56
   * - ``cfg_*``
     - south
     - 0.56 to 0.82
   * - ``evt_*``
     - south
     - 0.82 to 0.98

Partition grid
~~~~~~~~~~~~~~

The partition routes signals on Metal1 to TopMetal1. Its grid has three
parts:

* Metal1 rails, 0.44 um wide, on every row.
* TopMetal1 straps, 2.2 um wide at a pitch of 75.6 um from 13.6 um, over
  the whole height. They are the partition's supply pins and are joined
  to the rails by via stacks.
* Metal5 straps, 2.0 um wide at a pitch of 12 um, across each SRAM. They
  join its upright Metal4 pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and are
  joined to the TopMetal1 straps above them.

``VDD!`` and ``VDDARRAY!`` both go to ``VDD``. The grid stage fails when a
supply pin is left off its net or a supply net falls apart, and every later
stage joins the supply pins of the cells it adds. The static IR drop budget
is 1.5% inside the partition and 1.0% at the top. The drop has not been
analyzed yet.

Scan chains
~~~~~~~~~~~

Every flop is replaced by its scan version after the floorplan, before the
grid. The chains are stitched after global placement: the flops of each
clock are ordered in a serpentine through horizontal strips 30 um high,
north to south, and the order is cut into chains whose lengths differ by
one at most. A chain never ends on the first stage of a synchronizer, and
its last flop drives ``scan_out`` through a buffer. ``map_lane`` has four
chains on ``clk_core`` (449, 449, 449 and 450 flops in ``route-5``).

Spare cells
~~~~~~~~~~~

The fixed partition carries spare cells, so that a later functional fix
can be made in the metal layers alone. A fix of a few registers needs
flops, two-input gates, inverters, a multiplexer and a buffer near the
logic it changes, so the spares come in groups of nine (one
``sg13g2_dfrbpq_2``, two ``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, two
``sg13g2_inv_2``, one ``sg13g2_mux2_2`` and one ``sg13g2_buf_2``). The count
is about 1% of the partition's logic cells, which are the standard cells
other than fill, decaps, diodes and clock-tree cells, counted after the
patch is placed. In release 1.1 these were 12,775, so 128, rounded down to
14 groups, or 126 spares. In release 1.2 they are 13,095, so 131, rounded
up to 15 groups, or 135 spares (``make fix``, ``runs/fix-2.rst``). In
release 1.3 they are 13,129, which gives the same 15 groups
(``runs/fix-3.rst``).

The groups follow the logic, which lies in the rows between the SRAMs'
halos. Each run of rows with the same ends gets groups in proportion to its
area, on a grid of roughly square cells. Releases 1.2 and 1.3 have seven
groups in the drop band between the drop store and the drop context, six in
the add band between the add store and the add context, one in the west
column beside the SRAMs and one in the south strip; release 1.1 had five in
the add band and the rest as now. In release 1.1 every placed logic cell lay
within 273 um of a group, measured from the cell's origin to the group's
centre; that reach was not measured again on the layouts of releases 1.2 and
1.3. ``build/map_lane/fix/spares.txt`` lists the groups and their places.

Partition clock tree
~~~~~~~~~~~~~~~~~~~~

The tree of ``clk_core`` is built from the port with a sink cluster of 8
at most, because the kit's fanout limit of 8 holds on clock nets too. Its
clock gates (237 ``sg13g2_slgcp_1`` in ``route-5``) are balanced against
the free branches. In ``route-5`` it has 755 buffers, and the registers
see 1.18 ns to 1.31 ns of latency at the slow corner.

The four SRAM clock pins are taken off the clock net before the tree is
built, so that the tree does not balance them to the registers. Once the
tree stands, one ``sg13g2_buf_16`` at the centre of the four pins drives
them, and its input is tapped from the tree net that puts the SRAMs 0.5 ns
ahead of the mean register arrival at the slow corner. The six nets whose
arrival fits best by estimate are each tried, legalized and timed, and the
closest is kept. The read path gains the offset, the write path pays it,
and the SRAM data and mask inputs need that much less hold from buffers.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Ahead of the registers, slow corner
     - Ahead of the registers, fast corner
   * - ``u_drop_context``
     - 0.480 ns
     - 0.224 ns
   * - ``u_drop_store``
     - 0.501 ns
     - 0.242 ns
   * - ``u_mapper.u_context``
     - 0.466 ns
     - 0.210 ns
   * - ``u_mapper.u_store``
     - 0.451 ns
     - 0.196 ns

The constraints model the offset before the tree as an ideal latency of
-0.5 ns on the SRAM clock pins. The layout tool would keep timing those
pins as ideal once the tree exists, so the flow takes that latency off
after the tree. The sign-off timer leaves it out on its own, since the
clocks are propagated.

After the tree the constraints are read again with the tree marked as
built, so the port budgets count from the mean register arrival. Setup is
repaired at the slow corner and hold at both, with the slow and fast
libraries loaded as two corners. Hold repair aims 0.1 ns past every check,
and may use the kit's delay cells.

Partition routing
~~~~~~~~~~~~~~~~~

Global routing keeps 65% of Metal2, 50% of Metal3 and 15% of Metal4 to
TopMetal1 in reserve, and the stage stops on any gcell that overflows.
Timing is repaired once more on the global routes, and antennas with
``sg13g2_antennanp`` diodes. The rows are then filled with
``sg13g2_fill_1`` and ``sg13g2_fill_2`` alone, because the kit's decap
cells break rule M1.b. Detailed routing runs up to three more rounds when
it leaves violations or antennas: a round adds diodes where antennas
remain and routes the nets named in the violation report anew.

The electrical repair stage then extracts the routed wires and gives each
cell that drives a pin over its slew or load limit the next stronger cell
with the same pins, as long as hold still holds, and routes the changed
nets again. The SRAM outputs (``A_DOUT``) are left out of that repair.
The SRAM's Liberty writes their load limit as ``"6.4e-14"``, which the
layout tool reads as picofarads and no wire meets, while the sign-off timer
reads 64 fF and passes them. Each read register sits beside its pin.

Hand-off files
~~~~~~~~~~~~~~

The finish stage checks placement, supply pins, macros and antennas, and
writes ``final.def``, ``final.v`` and ``final.spef`` under
``build/map_lane``. ``flow/stream_gds.py`` streams ``final.gds`` with
KLayout from the DEF, taking the cells' and the SRAM's own GDS in place of
their LEF views, and fails when a placed cell has no layout. The
partition's abstract (``make abstract-map_lane``) is written from the
finished database into ``build/map_lane/views``: the LEF, and a timing
view for each of the slow, typical and fast corners. Each view is written
in a session of its own, with only that corner's libraries loaded and from
a copy of the constraints without ``set_driving_cell``, because a view
written with several corners loaded takes the slow clock-to-output, and
the driving cell of the clock port would count into every arc.
``make abstract-asarum_map`` writes the top's LEF and timing views for the
chip the same way, with the partitions' views of each corner. The layout
tool leaves the timing exceptions with ``-through`` or ``-to`` out of the
top's views, and warns so in its log, so their paths are timed without
them and the views are pessimistic there.

Top outline
~~~~~~~~~~~

The four partitions stand in a row, lane 0 at the west, all R0, with
channels of 39.84 um between them. The core adds a side margin of
20.16 um at the west and east, a south band of 249.48 um and a north strip
of 41.58 um, each rounded to the site or row. This gives a core of
3684.96 x 1523.34 um and a die of 3692.64 x 1530.90 um. The
planned die of about 4.1 x 1.7 mm follows from the planned partition size.

.. image:: layout_asarum_map.png
   :alt: asarum_map after detailed routing

The lane input registers (``u_lane_input*``) are fenced into the north
strip and every other cell of the top into the south band. Cells that
repair and the tree add join the fence in which they are put, or, if they
stand within 150 um of it, the one fence that all the cells they connect
to share. Without the second rule hold buffers of the counter SRAMs landed
in the channels and pulled 64 data nets up into them (``top-1``). The
counter SRAMs lie on the south core edge, MX so that their pins face the
band, each centred under the channel between its two lanes (A under lanes
0 and 1, B under lanes 2 and 3).

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``sdh_in_*``
     - north
     - Straight above the matching ``lane_in`` pin of each partition
   * - ``sdh_out_*``
     - south
     - Under the ``lane_out`` pins of each partition, moved beside a
       counter SRAM where it covers them
   * - ``trib_*``
     - west
     - Beside the south band
   * - ``apb_*``, ``pclk``, ``presetn``
     - east
     - Beside the south band
   * - ``clk_core``, ``rst_core_n``, ``scan_*``, ``test_mode``
     - south
     - 160 um around the centre of the die

Repair puts a repeater at least every 800 um on the top's nets before
timing repair, because the reset and test nets cross the die from the
south centre to the north strip and the far lanes. At 400 um the repair
built chains of ``sg13g2_buf_2`` on the ``test_mode`` net and missed its
recovery check by 0.696 ns in placement (``route-3``).

The top routes signals up to TopMetal2. Its TopMetal2 straps, 3.0 um wide
at a pitch of 40 um from 20 um, run east to west over the whole die and are
the top's supply pins. They join the TopMetal1 pins of every partition and
the TopMetal1 straps of the bands. The pitch is chosen so that a strap
crosses the north strip. The bands have Metal1 rails and TopMetal1 straps
like the partition, and the counter SRAMs have their own Metal5 straps.
The top has three chains of its own: 16 and 17 on ``clk_core`` and 18 on
``pclk``. Chains 0 to 15 are the partitions' chains, four per lane.

Top clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder reads each partition's insertion delay from its timing
view and reaches the partitions' clock pins that much earlier than the
top's registers. In ``route-5`` the partitions' pins are 1.33 ns to
1.41 ns ahead of the mean arrival at the top's registers at the slow
corner, against 1.32 ns of mean latency inside the partition, so the
registers on both sides of a partition port are within about 0.1 ns.
Each counter SRAM gets its own branch, tapped as in the partition, 0.45 ns
and 0.48 ns ahead of the registers at the slow corner.

The partition's abstract carries no antenna values that the top can check
across its edge. Before global routing the top therefore places an
``sg13g2_antennanp`` beside every input pin of each partition, just outside
its edge, and beside every gate that a partition drives (721 diodes in
``route-5``).

The south band is 130 um high between the counter SRAMs' pins and the
partitions and carries every bus of the top along the die, so the top
keeps more routing capacity than the partition: 30% of Metal2 and 10% of
Metal4 and TopMetal1 in reserve, and none on the horizontal Metal3, Metal5
and TopMetal2. With the partition's reserves the band overflowed in 70
gcells (``top-1``). Design repair is not run on the top's
global routes, because there it strung slew buffers along the
``test_mode`` net and lost 1.3 ns of setup on it (``top-2``).

The top's electrical repair judges slew and load as sign-off times the slow
corner. It gives the cuts the technology LEF's resistance back, which the
platform's ``setRC.tcl`` lowers tenfold, and counts a pin as over its limit
when its slow slew or load times 1.12 is over, since sign-off extracts the
slow corner with 12% more capacitance than the rules give. Judged on the
rules' capacitance alone, the repair left three ``A_DIN`` pins of the
counter SRAMs over their limit of 0.595 ns, the worst at 0.642 ns, driven by
hold buffers of ``sg13g2_buf_1`` (``signoff-3``). The partition's repair
still judges on the rules' capacitance; its worst pin read 0.251 ns against
0.595 ns in ``signoff-2``.

The top's GDS takes the partition's own GDS for each ``map_lane``
instance.

Results
~~~~~~~

Timing is taken after extraction with the flow's constraints, the slow
corner (1.08 V, 125 C) for setup and both corners for hold. The top reads
the partition's timing views, so its figures leave out the paths inside
the partitions. Hold cells are those that hold repair added, counted
against the cell area without fill.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``map_lane``
     - ``asarum_map``
   * - Cells (without SRAMs, partitions and fill)
     - 10,639
     - 8,078
   * - Cell area
     - 199,853 um2
     - 163,135 um2
   * - Utilization
     - 53.52%
     - 83.61% (partitions counted as macros)
   * - Worst setup slack, slow
     - +1.522 ns
     - +0.220 ns
   * - Worst setup slack, fast
     - +3.143 ns
     - +2.394 ns
   * - Worst hold slack, slow
     - +0.156 ns
     - +0.304 ns
   * - Worst hold slack, fast
     - +0.065 ns
     - +0.102 ns
   * - Hold cells, share of cell area
     - 398, 2.65%
     - 512, 3.90%
   * - Global route overflow
     - 0
     - 0
   * - Router violations after detailed routing
     - 0
     - 0
   * - Antenna violations
     - 0
     - 0

At placement the top's worst setup paths start at ``test_mode`` and
``scan_en``, paths that exist only while the flow leaves them free.

Metal fill for density is not run. The sign-off checks of both levels
are reported in the run records of their whole runs (``runs/``).
