top-2: design repair left out of the top's global routes, and the ECO stage
===========================================================================

The first top run through the make rules stopped after antenna repair,
because the cells that it added had joined a fence without being legalized
into it::

  [WARNING DPL-0008] Region placement check failed (2).
   load_slew6058
   load_slew6098

Those cells now stay free. The next run routed cleanly but missed setup by
0.207 ns after extraction, on the path from ``test_mode`` through the test
bypass of ``u_core_reset`` to ``u_lane_input2.lane_strobe`` in the north
strip::

   2.900    4.667 v input external delay
   0.239    5.044 ^ u_core_reset._01_/X (sg13g2_mux2_2)
   ...      40 stages, nearly all load_slew buffers of about 0.11 ns
   0.021    8.545 ^ u_lane_input2.lane_strobe$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
  -0.207   slack (VIOLATED)

The ``load_slew`` buffers came from design repair on the global routes. It
found the 128 outputs of the counter SRAMs over their load limit, which no
buffer can cure (see below), and four slew misses, and buffered the reset
net in short stages. Design repair therefore stays in placement and the
tree stage at the top. Both variants were compared on the same tree
database at global route:

.. list-table::
   :header-rows: 1

   * - Top, global route
     - Setup slack, slow
     - Setup slack, fast
   * - Design repair as in the partition
     - -0.409 ns
     - +2.113 ns
   * - Design repair with repeaters every 400 um
     - -1.584 ns
     - +1.614 ns
   * - No design repair
     - +0.873 ns
     - +2.529 ns

The ``test_mode`` path exists only in the flow's mode, in which the
constraints leave ``test_mode`` free. Sign-off holds it at 0 in functional
mode and times shift mode at 40 ns.

After extraction one pin was over its slew limit, ``A_DIN[3]`` of counter
SRAM A (0.60 ns against 0.595), driven by a hold delay cell across 400 um
of wire. A new stage between routing and finish, run at both levels, gives
the driver of every such pin the next stronger cell with the same pins,
keeps the swap only where hold still holds at both corners, and routes the
changed nets again::

  eco: hold5727 sg13g2_dlygate4sd3_1 -> sg13g2_buf_4 for u_counter_a.u_memory.u_macro/A_DIN[3]
  eco: 128 violating pins are driven by ports or macros, left as they are
  eco: 2 nets changed, 0 violations

The SRAM outputs that it leaves are those of the kit's Liberty, whose load
limit on ``A_DOUT`` reads ``max_capacitance : "6.4e-14"``. The layout tool
takes that as picofarads. The sign-off timer reads it as 64 fF and passes
them.

.. list-table::
   :header-rows: 1

   * - Top, extracted
     - With design repair on global routes
     - Without, and the ECO stage
   * - Setup slack, slow / fast
     - -0.207 / +2.302 ns
     - +0.704 / +2.475 ns
   * - Hold slack, slow / fast
     - +0.086 / +0.046 ns
     - +0.065 / +0.049 ns
   * - Hold cells
     - 541, 3.89%
     - 538, 4.18%
   * - Slew misses
     - not checked
     - 0
