cts-1 to cts-3: the SRAM clock branch
======================================

These three runs built the clock tree of ``map_lane`` on the netlist of
``place-6``, in a scratch folder, each in about 4 s. They decided how the
SRAM clock pins get their offset of 0.5 ns.

In ``cts-1`` the four ``A_CLK`` pins were moved off ``clk_core`` before the
tree, so the tree builder would not balance them to the registers, and
were driven afterwards by one buffer from the clock port. Hold repair added
only 26 cells, but the layout tool warned::

  [WARNING CTS-0940] 4 clock pins of registers, such as
  u_drop_context.u_macro/A_CLK, are timed as ideal, not by the tree, since
  a latency stands on them or before them

The constraints' ``set_clock_latency -0.5`` on the SRAM clock pins still
stood after the tree. The SRAMs were timed at -0.5 ns against registers at
1.3 ns, 1.8 ns ahead, and the hold repair at their inputs was far too
light. The flow now takes that latency off once the tree is built. The
sign-off timer drops it by itself, since the clocks are propagated.

In ``cts-2`` the branch was timed for real. From the port it reached the
SRAMs only 0.26 ns to 0.38 ns ahead at the slow corner and 0.02 ns to
0.13 ns at the fast one, because most of its delay was 1 mm of wire, which
does not scale with the corner as the tree's cells do. Hold repair then
took 724 cells, 6.34% of the cell area.

In ``cts-3`` the branch buffer stands at the centre of the four pins and
its input is tapped from the tree net whose arrival puts the SRAMs 0.5 ns
ahead. The offset came out at 0.58 ns to 0.63 ns (slow) and 0.24 ns to
0.29 ns (fast), and hold repair took 311 cells.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAMs ahead, slow
     - SRAMs ahead, fast
     - Hold cells
     - Hold share
     - Setup slack, slow
   * - ``cts-1``
     - 1.83 ns as timed (ideal)
     - 1.11 ns as timed (ideal)
     - 26
     - 0.22%
     - +1.522 ns
   * - ``cts-2``
     - 0.26 to 0.38 ns
     - 0.02 to 0.13 ns
     - 724
     - 6.34%
     - +1.259 ns
   * - ``cts-3``
     - 0.58 to 0.63 ns
     - 0.24 to 0.29 ns
     - 311
     - 2.33%
     - +1.673 ns

The register tree has 644 buffers for 1,474 sinks, because every clock
gate gets a leaf buffer, with 1.18 ns to 1.33 ns of latency at the slow
corner. That was not tuned. Figures are from estimated wires.
