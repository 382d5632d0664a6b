eco-2: the top's clocks in the kit update
=========================================

The first kit update (``eco-1``) left three thin figures at the top. Port
skew at the slow corner was -0.307 ns through ``u_lane3/cfg_add_en[23]``
against the 0.30 ns that the port budgets allow, hold into
``u_counter_b.u_memory.u_macro`` was +0.009 ns in flat timing, and hold
buffers took 9.04% of the cell area against the limit of 10%. The partition
was not touched, and ``make eco`` gives its layout of ``eco-1`` again, byte
for byte.

Port skew
---------

Flat timing of the ``eco-1`` layouts (``make flat-timing-eco``) put the
register file's lane 3 words at 2.21 ns at the slow corner, and the
partition register they feed (``u_mapper.u_add_side.visit_enable_bit``) at
1.90 ns. Against the frozen layout the top's port registers of lane 3 had
moved 0.069 ns later on average, the partition's 0.057 ns, so the top side
moved most. Each word of the register file is clocked through its own gate
(``u_register_file.g_lane[k].g_word[w].u_gate``) and a branch of three or
four ``sg13g2_buf_2`` and ``buf_4`` below it, which spreads 32 registers
along the lane's pins. Those weak buffers drive the longest clock wires of
the top, and the extra Metal2 to Metal5 capacitance slowed them most. Lane 3
lies furthest from the register file, so its branches are the longest::

    clkbuf_leaf_5_clk_core/X (sg13g2_buf_16)                        1.206
    u_register_file.g_lane[3].g_word[0].u_gate.u_gate/GCLK          1.445
    clkbuf_0_u_register_file__0009_/X (sg13g2_buf_16)               1.617
    clkbuf_2_0_0_u_register_file__0009_/X (sg13g2_buf_4)            1.864
    clkbuf_3_1__f_u_register_file__0009_/X (sg13g2_buf_2)           2.109
    clkbuf_leaf_8_u_register_file__0009_/X (sg13g2_buf_2)           2.319

The kit update's stage script now makes every ``buf_1``, ``buf_2`` and
``buf_4`` below a register file gate whose registers drive a partition pin
an ``sg13g2_buf_8`` (``strengthen_port_clock_branches`` in
``flow/eco/clock_balance.tcl``, 128 buffers). The frozen scripts are
unchanged.

Hold buffers
------------

``make hold-groups-eco`` (``scripts/hold_groups.tcl``) follows each hold
buffer of the top to the endpoints that it delays. On the ``eco-1`` layout
the SRAM data pins held the largest group:

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - ``eco-1``
     - ``eco-2``
   * - SRAM data
     - 623 cells, 4,939 um2 (30.6%)
     - 201 cells, 1,571 um2 (13.5%)
   * - Register file
     - 186 cells, 1,413 um2
     - 163 cells, 1,241 um2
   * - Ports ``trib_drop_data``, ``trib_drop_num``, ``trib_add_req_num``
     - 459 cells, 3,389 um2
     - 434 cells, 3,217 um2
   * - Ports ``sdh_out_data``
     - 140 cells, 1,051 um2
     - 126 cells, 925 um2
   * - All hold buffers
     - 2,117 cells, 16,128 um2, 9.04%
     - 1,544 cells, 11,618 um2, 6.49%

The counter SRAMs need 0.349 ns of hold on their data pins at the fast
corner, and their clock buffers hung from the ends of their branches, only
0.15 ns ahead of the ``write_data`` registers there. The write path had
spare setup time (6.3 ns on the data pins, 1.02 ns on ``A_WEN``), so the
stage script now feeds each SRAM's clock buffer from an earlier buffer of
its own branch. It climbs one buffer at a time until the fast corner's gain
covers the hold shortfall of the SRAM's inputs plus 0.1 ns, and stops
before the setup slack into the SRAM at the slow corner would fall under
0.45 ns (``advance_macro_clocks``)::

    clock: counter_a_clock_buffer now follows clkbuf_4_0_0_clk_core, 0.123 ns earlier at fast and 0.302 ns at slow
    clock: counter_b_clock_buffer now follows clkbuf_2_4_0_clk_core, 0.231 ns earlier at fast and 0.544 ns at slow

The read data gain the same time for setup. The SRAMs are listed under
``[[timing.offset]]`` in the sign-off settings, since they are clocked
apart from the registers around them.

At the top, the stage also reads the constraints again once the wires are
estimated. The port budgets' reference register is then chosen on the
clock arrivals that the repairs see (``u_register_file.soft_reset[0]`` at
0.974 ns at the fast corner, against ``u_counter_b.u_memory.read_data[12]``
at 1.041 ns without wires).

Results
-------

Flat timing and the targets on the new layouts (``make flat-timing-eco
target-check-eco eco-check scan-check-eco``, scripts of ``e116141``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco-1``
     - ``eco-2``
   * - Setup, ``func`` slow
     - +0.122 ns
     - +0.500 ns
   * - Hold, ``func`` fast
     - +0.009 ns
     - +0.041 ns
   * - Hold, ``shift`` slow and fast
     - +0.290 and +0.085 ns
     - +0.290 and +0.085 ns
   * - Port skew, slow
     - -0.307 ns (``u_lane3/cfg_add_en[23]``)
     - -0.265 ns (``u_lane1/cfg_add_en[80]``)
   * - Port skew, fast
     - -0.120 ns
     - -0.083 ns
   * - Hold buffers, share
     - 9.04%
     - 6.49%

Every chain shifts (19 of 19), no banned cell is left and every macro
keeps its frozen place. The target check's IR drop item can't pass until
the sign-off command has judged the new top layout, so it fails here with
"judged another layout".

The flow's own report of the top at ``8_finish`` shows -0.776 ns of setup
at the slow corner, against +0.487 ns in ``eco-1``. That path starts at
``test_mode``, which the layout's constraints leave free, and ends at the
reset recovery of ``u_lane_input2.lane_strobe``. Both sign-off modes hold
``test_mode`` constant, so the sign-off command doesn't time it. The repair
of this stage buffered the reset net from ``u_core_reset`` with a chain of
about 48 ``load_slew`` buffers, which adds about 2.7 ns to it. In ``func``
the same net's recovery from ``u_core_reset.second_stage`` keeps +1.742 ns
in flat timing.

What was tried
--------------

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
   * - Constraints read again after the wire estimate, clocks unchanged
     - 1,015 hold buffers at the stage, against 1,032
   * - Both clock changes, constraints read once, before the wire estimate
     - hold share 10.03%, flow setup -1.033 ns: dropped
   * - Both clock changes and constraints read again (kept)
     - hold share 6.49%, port skew -0.265 ns
   * - Every weak clock buffer that serves only port registers strengthened
       (115 buffers, main tree included)
     - port skew +0.285 ns (``u_lane2/evt_valid``), and the reset recovery
       of ``u_lane_input2.lane_strobe`` in ``func`` at -0.146 ns, because its
       registers now took the clock earlier: dropped
   * - Also the buffer ahead of each port gate
     - every such buffer also drives a branch of the main tree, so none was
       changed

Open
----

The ports of the tributary buses and lanes now hold the largest share of
the hold buffers (4,882 um2, 42% of their area). Their budgets count from
the mean arrival of the top's own registers, in the flow as in the
sign-off run of the top, which names ``u_register_file.write_data[6]`` as
its reference. On the ``eco-1`` layout the flow's own timing after
``7_eco`` still gave ``trib_drop_data[5]`` +0.405 ns of hold at the fast
corner, with 11 buffers on it, so most of them were not needed at the end.
They were put in by the hold repairs of the update's stage and of
``7_eco``, on the estimated wires. Why those repairs asked for so much
more was not found, and no change was tried.

This layout has not had a whole sign-off run yet.
