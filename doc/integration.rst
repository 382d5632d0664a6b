Integration notes
=================

``asarum_map`` is a hard block of 3692.64 x 1530.90 um on IHP SG13G2. It
holds four ``map_lane`` partitions in a row, the lane and tributary-bus
registers around them, the APB registers and two counter SRAMs. It has
two clocks, ``clk_core`` (136.08 MHz) and ``pclk`` (50 MHz), which are
asynchronous to each other, and one supply, ``VDD`` and ``VSS``. You
integrate the fixed layouts of release 1.3, which are the layouts of the
kit update with the strobe restart fix and the drop path fixes in each
partition (see Kit update and Fixed layouts below).

Fixed layouts
-------------

The fixes change the logic of ``map_lane`` only. The top's own cells and
wires are those of the kit update, byte for byte. The partition keeps its
pins, outline and SRAM places, and its clock tree keeps its cells, except
the leaf buffers of the demapper's and the desynchronizer's registers,
which moved (``doc/functional_eco.rst``). ``make handoff-fix`` puts the
fixed views under ``fixed/`` in the hand-off, with the same files as
``updated/`` below. Use those. Each partition now also holds 135 spare
cells (Spare cells), and its four scan chains hold 465, 454, 452 and 453
flops in place of 452, 452, 452 and 453.

.. list-table:: Sign-off figures of the fixed layouts (``signoff-17``)
   :header-rows: 1

   * - Figure
     - ``map_lane``
     - ``asarum_map``
   * - Setup slack, slow corner (ns)
     - +0.509
     - +0.500
   * - Hold slack (ns)
     - +0.088
     - +0.047
   * - Power on the workload, typical corner (mW)
     - 21.64
     - 100.60
   * - Static IR drop, worst rail
     - 0.056%
     - 0.125%
   * - DRC and LVS
     - passed
     - passed

Flat timing of the fixed layouts (``make flat-timing-fix``, ``signoff-17``)
gave +0.500 ns setup and +0.043 ns hold in ``func`` and +0.094 ns hold in
``shift``, and port skew of -0.266 ns slow and +0.086 ns fast (``make
target-check-fix``). The partition's setup slack is smaller than in the
updated layout (+1.381 ns). The clock insertion delays, the hold report by
endpoint group and the sections below give the figures of the updated
layouts of release 1.0, unless they name the fixed ones. They were not
measured again on the fixed layouts.

Unless a figure names another run, the figures here come from the
layouts of run ``eco-2``, rebuilt by ``make layout-asarum_map`` and
``make eco``, and from the make target named beside each table. Sign-off
figures come from ``signoff-12`` (``make signoff`` on a clean checkout of
``879f311``), whose layouts are those of run ``eco-2`` byte for byte, and
from the release runs ``release-1`` on the same build, which signed these
layouts off at the release bars with every recorded figure equal to
``signoff-12``.

.. list-table:: Sign-off figures of the updated layouts (``signoff-12``)
   :header-rows: 1

   * - Figure
     - ``map_lane``
     - ``asarum_map``
   * - Setup slack, slow corner (ns)
     - +1.381
     - +0.500
   * - Hold slack (ns)
     - +0.059
     - +0.047
   * - Power on the workload, typical corner (mW)
     - 21.47
     - 99.92
   * - Static IR drop, worst rail
     - 0.051%
     - 0.126%
   * - DRC and LVS
     - passed
     - passed

Hand-off views
--------------

``make handoff`` collects the views in ``build/handoff``. ``MANIFEST.tsv``
lists every file with its configuration, the commit it was built from and
its SHA-256. Each level (``asarum_map`` and ``map_lane``) has a folder of
its own under ``frozen/`` and ``updated/``. For the chip you need the
top's files, and the partition's netlist and SPEF as well when you time or
simulate the block flat.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Kit
     - Corner
   * - ``updated/LEVEL/LEVEL.gds``, ``LEVEL.def``
     - Routed layout after the kit update. The top's GDS contains the
       partitions' own GDS.
     - updated
     - none
   * - ``updated/LEVEL/LEVEL.v``
     - Netlist of the routed layout. The top's netlist instantiates
       ``map_lane``, whose netlist is ``map_lane.v``.
     - updated
     - none
   * - ``updated/LEVEL/LEVEL.spef``
     - Extraction of the routed layout with the kit's rules, nominal RC.
       The top's SPEF stops at the partition pins.
     - updated
     - nominal RC
   * - ``updated/LEVEL/LEVEL.lef``
     - Abstract: pins, supply straps and obstructions
     - updated
     - none
   * - ``updated/LEVEL/LEVEL_slow.lib``
     - Timing view
     - updated
     - slow: ``sg13g2_stdcell_slow_1p08V_125C``, SRAM
       ``slow_1p08V_125C``
   * - ``updated/LEVEL/LEVEL_typ.lib``
     - Timing view
     - updated
     - typical: ``sg13g2_stdcell_typ_1p20V_25C``, SRAM ``typ_1p20V_25C``
   * - ``updated/LEVEL/LEVEL_fast.lib``
     - Timing view
     - updated
     - fast: ``sg13g2_stdcell_fast_1p32V_m40C``, SRAM
       ``fast_1p32V_m55C``
   * - ``updated/LEVEL/LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode, as timed on the routed layout, with the
       reference registers of the port budgets. The clocks are propagated
       and no pin holds a clock latency, so the SRAM clock pins are timed
       by their branch of the tree
     - updated
     - slow, on the SPEF above
   * - ``frozen/LEVEL/LEVEL.odb``, ``LEVEL.gds``, ``LEVEL.def``
     - Closed database of the first close, before the kit update
     - installed
     - none
   * - ``eco/``
     - The kit update's scripts, which take the frozen databases to the
       updated layouts
     - none
     - none

The installed kit is the IHP SG13G2 kit as installed. The updated kit is
the one that ``make kit-update`` builds from it (Kit update, Building the
platform). It has the same cells without the banned ones, and 10% more
wire capacitance on Metal2 to Metal5 and 5% more on both top metals. The SRAM
views are the installed kit's in both. Note that the kit has its fast SRAM
view at -55 C only.

Each timing view was written in a session of its own, with that corner's
libraries, the partitions' views of the same corner and the nominal SPEF.
The timing views leave out the exceptions with ``-through`` or ``-to``,
so they are pessimistic on those paths (Floorplan, Hand-off files). The
sign-off command times the slow corner with the nominal capacitance times
1.12 and the fast corner with 0.88. When you time the block flat, scale
the SPEF in the same way, or extract it again with your own rules.

The LEF obstructs every layer from Metal1 to TopMetal2 over the whole
block, so your routes go around it and reach each pin from outside its
edge.

Clocks
------

Each clock tree of the block starts at its pin and has a
``sg13g2_buf_16`` inside the block as its root. Your tree ends at the
pin.

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge, layer
     - Centre (um, from the die's lower left)
     - Shape (um)
     - Pin capacitance, slow, typical, fast (fF)
     - First cell
   * - ``clk_core``
     - south, Metal4
     - x = 1781.76, y = 0.36
     - 0.20 x 0.72
     - 50.5, 51.6, 52.9
     - ``clkbuf_0_clk_core`` at (1844.16, 257.04)
   * - ``pclk``
     - east, Metal3
     - x = 3692.28, y = 139.02
     - 0.72 x 0.20
     - 17.4, 18.5, 19.8
     - ``clkbuf_0_pclk`` at (3676.80, 132.30)

Pin places come from the top's DEF and LEF, the capacitance from its
timing views (``make eco``, run ``eco-2``).

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay is the arrival of the rising edge at the clock pins of
the registers, counted from the block's clock pin. It is taken midway
between the early and late arrival with the 5% derates of the constraints,
which is how the port budgets count the mean. The SRAMs, which are clocked
ahead of the registers on purpose (Partition budgets, SRAM clock offset),
and the clock gates are not counted. The figures below come from
``make clock-insertion-eco`` on the layouts of run ``eco-2``, in
functional mode, with the pin driven by the ``sg13g2_buf_4`` of the
constraints.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Minimum (ns)
     - Mean (ns)
     - Maximum (ns)
     - Spread (ns)
   * - ``clk_core``
     - slow
     - all 8,822
     - 1.802
     - 1.958
     - 2.202
     - 0.400
   * -
     -
     - top 1,586
     - 1.802
     - 2.044
     - 2.202
     - 0.400
   * -
     -
     - partitions 7,236
     - 1.852
     - 1.940
     - 2.046
     - 0.194
   * - ``clk_core``
     - typical
     - all 8,822
     - 1.122
     - 1.246
     - 1.369
     - 0.246
   * -
     -
     - top 1,586
     - 1.122
     - 1.279
     - 1.369
     - 0.246
   * -
     -
     - partitions 7,236
     - 1.184
     - 1.238
     - 1.308
     - 0.124
   * - ``clk_core``
     - fast
     - all 8,822
     - 0.747
     - 0.839
     - 0.899
     - 0.152
   * -
     -
     - top 1,586
     - 0.747
     - 0.846
     - 0.899
     - 0.152
   * -
     -
     - partitions 7,236
     - 0.796
     - 0.838
     - 0.886
     - 0.090
   * - ``pclk``
     - slow
     - top 85
     - 1.078
     - 1.086
     - 1.098
     - 0.020
   * - ``pclk``
     - typical
     - top 85
     - 0.694
     - 0.699
     - 0.702
     - 0.007
   * - ``pclk``
     - fast
     - top 85
     - 0.467
     - 0.476
     - 0.480
     - 0.013

``pclk`` reaches no register of the partitions.

Meeting the trees
~~~~~~~~~~~~~~~~~

Give each pin to your tree builder as a sink with the mean insertion
delay of its clock at each corner, so that the pin is reached that much
earlier than your own registers. Your registers that drive or take the
block's ports are then clocked together with the block's mean register,
from which the port budgets count, and the budgets hold as written. Any
difference between the two comes straight out of the port budgets.

``make clock-insertion-eco`` runs ``scripts/clock_insertion.tcl`` in
OpenSTA, one session a corner, on both netlists of the updated layouts.
It reads the top's extraction and each partition copy's under its
instance (``read_spef -path``), the same extractions that ``make
flat-timing-eco`` writes and scales in ``build/flat_eco``, the nominal one
for the typical corner. It reads the constraints in mode ``func`` after
``set ::clock_tree_built 1`` and propagates the clocks. It prints the
figures and writes them to ``build/checks/clock_insertion_eco.txt``. It
fails when an input file is missing, a loaded net has no parasitics or a
clock reaches no register. With the partition's SPEF left out of its
folder it stopped at once with ``clock_insertion: FAIL: ... map_lane/slow.spef
is missing or empty``.

Port budgets
------------

Every port budget counts from the mean register arrival of its clock
(``at_mean_arrival`` in the constraints, see ``signoff help timing``). The
hand-off constraints name the register nearest that mean at the slow
corner as the reference pin, ``u_lane2/u_demapper.word_a[27]$_DFFE_PP_/CLK``
for ``clk_core`` and ``u_apb_interface.hold_write_data[8]$_DFF_P_/CLK`` for
``pclk``. You therefore read them with both netlists. An input delay is
the time your side may take from that clock edge to the pin, and an
output delay the time your side needs from the pin to the next edge. The
minimum of 0 at every port checks hold as if your register sat at the pin.
The sign-off run of the top times the partitions by their views, so there
the mean is that of the top's own registers, 0.085 ns later than the mean
of all registers at the slow corner in the table above.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, layer
     - Clock
     - Input delay, min and max (ns)
     - Output delay, min and max (ns)
     - Driver, load
   * - ``sdh_in_data[31:0]``, ``sdh_in_spe[3:0]``, ``sdh_in_j1[3:0]``,
       ``sdh_in_v1[3:0]``, ``sdh_in_strobe``
     - north, Metal4
     - ``clk_core``
     - 0.0, 2.9
     -
     - ``sg13g2_buf_4``
   * - ``sdh_out_*``, the same
     - south, Metal4
     - ``clk_core``
     -
     - 0.0, 2.9
     - 10 fF
   * - ``trib_add_data[31:0]``, ``trib_add_num[27:0]``,
       ``trib_add_valid[3:0]``
     - west, Metal3
     - ``clk_core``
     - 0.0, 3.7
     -
     - ``sg13g2_buf_4``
   * - ``trib_drop_valid[3:0]``, ``trib_drop_num[27:0]``,
       ``trib_drop_data[31:0]``, ``trib_add_req[3:0]``,
       ``trib_add_req_num[27:0]``
     - west, Metal3
     - ``clk_core``
     -
     - 0.0, 3.7
     - 20 fF
   * - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata[31:0]``
     - east, Metal3
     - ``pclk``
     - 0.0, 9.0
     -
     - ``sg13g2_buf_4``
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - east, Metal3
     - ``pclk``
     -
     - 0.0, 9.0
     - 10 fF
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - south, Metal4
     - ``clk_core``
     - 0.0, 2.9 (func), 0.0, 8.0 (shift)
     - 0.0, 2.9 (func), 0.0, 8.0 (shift)
     - ``sg13g2_buf_4``, 10 fF
   * - ``scan_in[18]``, ``scan_out[18]``
     - south, Metal4
     - ``pclk``
     - 0.0, 2.9 (func), 0.0, 8.0 (shift)
     - 0.0, 2.9 (func), 0.0, 8.0 (shift)
     - ``sg13g2_buf_4``, 10 fF
   * - ``rst_core_n``
     - south, Metal4
     - none
     - none, 7.348 ns at most inside, no hold check
     -
     - ``sg13g2_buf_4``
   * - ``presetn``
     - east, Metal3
     - none
     - none, 7.348 ns at most inside, no hold check
     -
     - ``sg13g2_buf_4``
   * - ``scan_en``, ``test_mode``
     - south, Metal4
     - none
     - constant in each mode
     -
     - ``sg13g2_buf_4``
   * - ``clk_core``, ``pclk``
     - as above
     -
     -
     -
     - ``sg13g2_buf_4``

The SDH, tributary and APB ports keep these budgets in shift mode. Both
clocks have 0.22 ns of setup and 0.05 ns of hold uncertainty. The periods
are 7.348 ns for ``clk_core`` and 20 ns for ``pclk`` in functional mode,
and 40 ns for both in shift mode. The top's budgets are the
specification's, and the constraints (``constraints/asarum_map.sdc``)
apply them. The partitions' budgets inside the block are derived in
Partition budgets.

``rst_core_n`` and ``presetn`` are asynchronous. In functional mode they
reach the registers only through reset synchronizers, so you need no
timing relation between either of them and a clock.

Flat timing of the updated top with its four partitions, in the
constraints of each mode (``make flat-timing-eco``, layouts of run
``eco-2``), gave these slacks:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - func
     - slow
     - +0.500
     - +0.124
   * - func
     - fast
     - +2.553
     - +0.041
   * - shift
     - slow
     - +28.658
     - +0.290
   * - shift
     - fast
     - +30.138
     - +0.085

Supply pins
-----------

The block's supply pins are horizontal TopMetal2 straps that run over the
whole die width, from the west edge to the east edge. They join the
TopMetal1 pins of every partition and the TopMetal1 straps of the bands.
The SRAM supplies ``VDD!`` and ``VDDARRAY!`` are tied to ``VDD`` inside.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Width
     - Pitch
     - Strap centres (y from the die's south edge)
     - Straps
   * - ``VSS``
     - TopMetal2
     - 3.0 um
     - 40 um
     - 23.78 um to 1503.78 um
     - 38
   * - ``VDD``
     - TopMetal2
     - 3.0 um
     - 40 um
     - 43.78 um to 1523.78 um
     - 38

The strap places come from the top's LEF (``make handoff``, run
``eco-2``). The first strap lies 20 um above the core's south edge, which
is 3.78 um above the die's (``flow/asarum_map/settings.tcl``, Floorplan,
Top pins).
TopMetal2 is the kit's top metal and the LEF obstructs every layer over
the die, so you join the straps at the west and east edges of the block,
where the LEF gives each strap a shape 2 um long at both ends.

The specification's limit on static IR drop is 2.5% of the supply per
rail. The project shares it out as 1.5% inside ``map_lane`` and 1.0% at
the top (Floorplan, Partition grid), and ``scripts/check_targets.py``
requires the two shares to add up to no more than 2.5%. The split gives
the whole 2.5% to the block, so it leaves nothing for the drop in your
grid up to the straps. Sign-off feeds each net at the block's pins on
their highest layer, the TopMetal2 straps, and measured 0.051% in the
partition and 0.126% at the top (``signoff-12``, configurations
``map_lane_eco`` and ``asarum_map_eco``). These figures leave margin, but the split does
not assign it, so any share for your grid would need a new split of the
limit.

Scan chains
-----------

The block has 19 scan chains of 8,907 flops in all in the updated layouts and 8,967 in the fixed layouts of releases 1.2 and 1.3 (``signoff-15`` and ``signoff-17``, ``make scan-check-fix-asarum_map``). Chain n runs from
``scan_in[n]`` to ``scan_out[n]``, and no chain inverts its data. Chains 0
to 15 are those of the partitions, four per lane, lane 0 first. The
lengths come from ``make scan-check-eco`` on the layouts of run ``eco-2``
(``build/checks/scan_eco/asarum_map``), which shifted a pattern through
every chain at 40 ns per cycle, and all 19 passed.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
     - Flops in
   * - 4k, 4k + 1, 4k + 2 (k = 0 to 3)
     - ``clk_core``
     - 452 each (465, 454 and 452 in releases 1.2 and 1.3)
     - ``u_lanek``
   * - 4k + 3 (k = 0 to 3)
     - ``clk_core``
     - 453 each
     - ``u_lanek``
   * - 16, 17
     - ``clk_core``
     - 793 each
     - the top
   * - 18
     - ``pclk``
     - 85
     - the top's APB interface

The constraints define two modes, which sign-off times. No capture mode is
constrained.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``rst_core_n``, ``presetn``
     - Clock periods
   * - func
     - 0
     - 0
     - functional
     - ``clk_core`` 7.348 ns, ``pclk`` 20 ns
   * - shift
     - 1
     - 1
     - both held at 1
     - 40 ns for both

While ``test_mode`` is high, the reset wrappers pass ``rst_core_n`` and
``presetn`` straight to every register, a lane's soft reset can't act and
the SRAMs are held idle. A reset edge while the chains shift would
therefore clear them, so the tester holds both resets released. The scan
flops and ports are put in at layout, so the sign-off command runs the
testbench on the netlists with ``scan_en`` held at 0.

Spare cells
-----------

Each fixed partition (release 1.3) holds 135 spare cells for a later
metal-only fix, in 15 groups of nine: one ``sg13g2_dfrbpq_2``, two
``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, two ``sg13g2_inv_2``, one
``sg13g2_mux2_2`` and one ``sg13g2_buf_2`` (Floorplan, Spare cells). Their
inputs are tied low through a ``sg13g2_tielo`` each and their outputs are
open. A spare flop takes its clock from the nearest leaf of the clock tree
and is held in reset. The spares are named ``spare_NN_KIND`` and are on no
scan chain. The groups and centres below are those that ``make fix`` wrote
to ``build/map_lane/fix/spares.txt`` in ``fix-3`` (``runs/fix-3.rst``).

.. list-table::
   :header-rows: 1

   * - Groups
     - Place in ``map_lane``
     - Centres (um)
   * - ``spare_00``
     - south strip, under the add store
     - (440.6, 30.2)
   * - ``spare_01`` to ``spare_06``
     - add band, between the add store and the add context
     - (113.0, 272.2), (331.4, 272.2), (549.8, 272.2), (768.2, 272.2),
       (222.2, 415.8), (659.0, 415.8)
   * - ``spare_07``
     - west column
     - (43.2, 619.9)
   * - ``spare_08`` to ``spare_14``
     - drop band, between the drop store and the drop context
     - (113.0, 835.4), (331.4, 835.4), (549.8, 835.4), (768.2, 835.4),
       (149.4, 1009.3), (440.6, 1009.3), (731.8, 1009.3)

Reset and start-up
------------------

Both resets are active low and asserted asynchronously. Each must be held
for at least 16 cycles of its own clock, and ``clk_core`` must run while
``rst_core_n`` is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
   * - ``rst_core_n``
     - Resets every ``clk_core`` register, the configuration included, and
       drives ``sdh_out_*`` to zero while low. After release the lanes
       pass bytes unchanged with a latency of 10 cycles while the
       partitions and counter units clear their SRAMs (fewer than 600
       cycles). Every APB access ends with ``apb_pslverr`` until
       ``COUNTERS_READY`` is set.
   * - ``presetn``
     - Resets the bus side of the APB interface only. An access already
       passed to the ``clk_core`` side is carried out once and its answer
       discarded, and the first access after the reset can take up to
       twice the usual time. Lanes, registers and counters keep their
       state.
   * - ``LANE_CTRL[k].SOFT_RESET``
     - Resets the processing of lane k and sweeps its contexts after
       release. The lane passes bytes unchanged throughout, drops,
       requests and replaces nothing, and keeps its counters.
       ``STATUS.READY[k]`` is low until the sweep ends.

The behaviour of each reset, an access in flight included, is specified
in Asarum-MAP interface, Resets and their effect. To start the block from
power-up:

1. Assert ``rst_core_n`` and ``presetn`` with both clocks running, and
   release them.
2. Poll ``STATUS`` (0x004) until ``COUNTERS_READY`` (bit 8) reads 1.
   Until then every access ends with ``apb_pslverr`` and has no effect.
3. Poll ``STATUS.READY[k]`` (bit k) until it reads 1 for every lane you
   use.
4. For a lane in VT1.5/DS1 mode, write ``LANE_CTRL[k]`` (0x010 + 4k) with
   ``SOFT_RESET`` = 1, then with ``SOFT_RESET`` = 1 and ``MODE`` = 1, then
   with ``SOFT_RESET`` = 0 and ``MODE`` = 1, and wait for
   ``STATUS.READY[k]`` again. A lane in TU-12/E1 mode keeps the reset
   value of ``MODE`` (0) and skips this step.
5. Write ``ADD_EN[k][w]`` (0x040 + 0x10k + 4w) for the tributaries that
   the framer bank fills. An enable written 60 us or more before the
   tributary's next V1 byte starts without filler bits.
6. Write ``LANE_CTRL[k]`` with ``ENABLE`` = 1 and the lane's ``MODE``.
   Each add-enabled tributary is replaced from its next V1 byte after
   ``ENABLE`` rises, and each tributary's drop starts later, at the
   point given in Asarum-MAP interface, TU pointer and VC byte positions.
   After a reset each tributary starts in LOP, so its drop also waits for
   three equal pointers (three multiframes).

Every access ends with ``apb_pready`` within 12 ``pclk`` plus 12
``clk_core`` cycles. The registers and their fields are specified in
Asarum-MAP interface, APB interface.

Kit update
----------

The kit update bans every flop of drive 1, every scan flop and every delay
cell, and raises the wire capacitance of Metal2 to Metal5 by 10% and of
TopMetal1 and TopMetal2 by 5% (Kit update). It was applied as an ECO on
the frozen routed databases of both levels, whose pins, pin order,
outline and SRAM and partition places stay as they were. Your floorplan
therefore needs no change between the frozen and the updated block. The
netlist, the timing and every signal route did change, so you take every
view from ``updated/``.

* Every scan flop is now a ``sg13g2_dfrbpq_2`` behind a ``sg13g2_mux2_1``
  that selects the scan input while ``scan_en`` is high. The flop keeps the
  scan flop's name and place, so the chains keep their order and length.
* Every delay cell is gone, and hold is repaired with buffers alone.
* Every net is routed anew on the higher capacitance.

The update also changes two parts of the top's clock tree
(``flow/eco/clock_balance.tcl``, called from ``flow/eco/kit_update.tcl``
with the settings of ``flow/eco/settings.tcl``). In run ``eco-2`` the
stage printed these changes:

.. list-table::
   :header-rows: 1

   * - Change
     - Result in run ``eco-2``
   * - The clock buffer of counter SRAM A now hangs from an earlier tree
       buffer, ``clkbuf_4_0_0_clk_core``
     - SRAM clocked 0.123 ns earlier at the fast corner and 0.302 ns at
       the slow corner
   * - The clock buffer of counter SRAM B now hangs from
       ``clkbuf_2_4_0_clk_core``
     - 0.231 ns earlier at the fast corner and 0.544 ns at the slow corner
   * - The buffers under the register file's clock gates whose registers
       drive partition pins become ``sg13g2_buf_8``
     - 128 buffers resized

Moving the SRAM clocks earlier gives their data inputs hold, so that they
need fewer hold buffers, and the stronger branches bring the register
file's port registers closer to the partitions' own. In run ``eco-2`` no
banned cell remains at either level (``make banned-cells-check``), and
hold buffers take 5.39% of the partition's cell area and 6.49% of the
top's, against the specification's 10% (``make hold-share-eco``). The
top's share was 9.04% in run ``eco-1``. The sign-off figures of this
document (``signoff-12`` and ``release-1``) and its clock figures are all
measured on the layouts of run ``eco-2``, which include these changes.

What was not run
----------------

The insertion delay was measured on the flat netlists with the project's
extraction, not by the sign-off command. The typical corner was timed with the nominal
extraction and has no sign-off figure of its own for setup or hold.
