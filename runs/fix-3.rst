fix-3: the restart fill fix on the updated layouts
===================================================

This run applied ``eco/restart_fill.patch`` after the four patches of
release 1.2, as one functional ECO on the kit update's routed layouts
(``doc/functional_eco.rst``). The patch makes the demapper check and write
a byte against an empty store while the desynchronizer's epoch in word B is
old. Before it, the byte that meets a tributary's first visit after a rise
of ``ENABLE`` was checked against the read pointer of the last visit before
the fall. At a fill of C + 14 or more in a 58-bit store it overflowed, and
the restart then sent bits received before the fall (testbench run
``enable_rise_full``, ``tb/README.rst``).

What the scripts of release 1.2 gave
------------------------------------

``make fix`` with the five patches and the scripts of release 1.2 closed
the partition with setup -0.569 ns at the slow corner after routing,
against +0.538 ns for release 1.2. The worst paths ran from
``u_sequencer.seq_index[0]`` and ``seq_frame[1]`` into
``u_demapper.position_column`` and from
``u_desynchronizer.cal_write_trib[0]`` into ``u_demapper.fill[7]``. Both
cones are new cells of the patch. Synthesis of the patched demapper gave
the position cone another form than in release 1.2, with about the same
number of cells (55 to 69 a bit). Their layout showed the cause:

.. list-table::
   :header-rows: 1

   * - Cell on the path to ``position_column[5]``
     - Place (um)
   * - ``u_sequencer.seq_index[0]``
     - 505, 427
   * - ``u_demapper.eco_2217`` to ``eco_2369``, 14 cells
     - 503 to 573, 752 to 805
   * - ``rebuffer6292``, ``rebuffer6293``
     - 360, 775 and 75, 480
   * - ``u_demapper.eco_2374``, ``rebuffer6252``
     - 534, 476 and 520, 469
   * - ``u_demapper.eco_2657`` to ``eco_2660``
     - 506 to 579, 760 to 779
   * - ``u_demapper.position_column[5]``
     - 592, 964

Each new cell was put at the mean place of every pin on its nets and then
legalized. A cell that reads a sequencer output sees that net's loads near
the sequencer, so ``eco_2374`` landed 290 um south of the rest of its cone,
and the path ran there and back, 1.28 ns on the way south and 0.76 ns back
in the routed timing. Repair
at placement gave up early ("the target was taken to be out of reach") and
its rebuffers took a detour through x = 75 um.

What was tried, each from the same patch on the kit update's layout:

.. list-table::
   :header-rows: 1

   * - Change
     - Setup after routing, slow
   * - Scripts of release 1.2
     - -0.569 ns
   * - Repair repeated after the final legalization, two and three rounds
     - -0.706 ns
   * - Repair margin 0.5 ns in place of 1.0 ns
     - -0.517 ns
   * - Each net's pins weighed as one, four and eight seeding rounds
     - -0.046 and -0.429 ns
   * - Global placement of the new cells from their seeds, every other
       cell locked, density 0.7
     - +0.769 ns

The last became the mend: ``spread_new_cells`` in ``flow/fix/cones.tcl``
runs ``global_placement -skip_initial_place`` on the new cells alone, at a
target density of 0.7, above the routed partition's 56%. A run at density
0.9 gave +1.457 ns setup. Its hold was not looked at, and 0.7 stands for the
reason given.

The routed partition then held +0.769 ns of setup, but -0.002 ns of hold at
the fast corner, in shift mode, from ``u_demapper.store_mask[71]`` into the
scan multiplexer of ``u_demapper.fill[3]``. Both cells and the net are old.
The patch gave ``fill[3]`` a clock through a new gate, whose leaf reaches
it 0.18 ns after ``store_mask[71]``. Hold repair at placement runs with the
old nets held, so it could not reach that link, and no stage after routing
repaired timing. The new stage ``6_timing`` (``flow/fix/6_timing.tcl``)
repairs setup and then hold, with a margin of 0.05 ns, on the extracted
routed partition, with old cells held in place and size and every net open
to buffering. With only the patch's nets open it still left -0.002 ns, and
with every net open it added 83 hold buffers, and the stage's hold at the
fast corner became +0.098 ns.

Results
-------

``make fix``, ``make fix-check`` and ``make fix-report`` on commit
``94e4ffb``, against the kit update's layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit update
     - Release 1.2
     - Release 1.3
   * - Partition standard cells
     - 13,779
     - 14,585
     - 14,645 (135 spares in 15 groups)
   * - Partition utilization
     - 55.17%
     - 56.00%
     - 56.03%
   * - Partition setup, slow, func
     - +1.493 ns
     - +0.538 ns
     - +0.768 ns
   * - Partition hold, fast, func and shift
     - +0.074 and +0.094 ns
     - +0.075 and +0.025 ns
     - +0.101 and +0.099 ns
   * - Partition hold buffers
     - 5.39%
     - 5.33%
     - 5.63%
   * - Router violations
     - 0
     - 0
     - 0
   * - Top's own layout
     -
     - the kit update's DEF, byte for byte
     - the kit update's DEF, byte for byte

The patch added 1,497 cells and removed 714, 628 of them from the old
cones, and routed 1,968 nets anew. ``6_timing`` added 83 hold buffers and
routed 161 nets anew, with no router or antenna violation. Against the kit
update, 1,580 cells were added, 714 removed and 28 old cells of the
demapper moved. The fixed partition proved equal to the patched RTL, and
the kit update's partition came out unequal to it. All four chains shifted
(lengths 465, 454, 452 and 453), with the spare flops off them. Flat timing
across the levels passed with +0.500 ns of setup and +0.043 ns of hold in
func mode, and +0.094 ns of hold in shift mode. The strict antenna deck found
no marker in the fixed top's GDS (499 s).

The release's GDS files of the frozen and the updated layouts kept their
checksums (``fbcf16dd`` and ``31a397d2``, ``0fbf1702`` and ``c95649d7``)
after ``flow/map_lane/7_eco.tcl`` learned to read the stage before it from
``ROUTED_STAGE``, which made make redo those stages once.
