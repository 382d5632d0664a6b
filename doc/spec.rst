Asarum-MAP specification
========================

Asarum-MAP maps and demaps asynchronous E1 and DS1 tributaries on the four
STM-1/STS-3 payload lanes of a channelized STM-4/OC-12 transport chip. It
sits between the high-order path processor and the E1/DS1 framer bank. One
partition, ``map_lane``, serves one lane: 63 TU-12 or 84 VT1.5 tributaries,
time-shared through per-tributary contexts in SRAM. The top, ``asarum_map``,
places it four times and holds the lane registers, the tributary-bus
pipelines, the APB registers and the event counters. The design runs on
IHP SG13G2 at 136.08 MHz, seven cycles per lane byte.

What can be seen at the ports and in the registers is specified in the
interface document (``doc/interface.rst``). This document gives the design
behind it: how the work is split in time and space, and the sizes and margins
that follow.

Levels
------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level
     - ``asarum_map``
   * - Partition
     - ``map_lane``, instances ``u_lane0`` to ``u_lane3``, lane 0 at the west
   * - Clocks
     - ``clk_core`` (7.348 ns), ``pclk`` (20 ns), asynchronous to each other
   * - Modes
     - ``func``, and ``shift`` with both clocks at 40 ns
   * - Resets
     - ``rst_core_n``, ``presetn``, and one soft reset per lane
   * - Store depth
     - ``STORE_BITS`` = 96, within the workable range 58 to 96

Partition ports
---------------

Every output of ``map_lane`` is driven by a register, and every input goes
to a register through at most a small amount of logic, so the top can place
its own registers anywhere within a partition's width.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     - south
     - Clock
   * - ``rst_core_n``
     - in
     - 1
     - south
     - Core reset or the lane's soft reset, from a register in the top, so
       released synchronously
   * - ``lane_in_data``, ``lane_in_spe``, ``lane_in_j1``, ``lane_in_v1``,
       ``lane_in_strobe``
     - in
     - 8, 1, 1, 1, 1
     - north
     - Lane byte from the top's input register
   * - ``lane_out_*``
     - out
     - as in
     - south
     - The lane byte eight cycles after ``lane_in``, replaced or not
   * - ``drop_valid``, ``drop_num``, ``drop_data``
     - out
     - 1, 7, 8
     - south
     - Drop bus
   * - ``add_req``, ``add_req_num``
     - out
     - 1, 7
     - south
     - Add request
   * - ``add_valid``, ``add_num``, ``add_data``
     - in
     - 1, 7, 8
     - south
     - Add answer, exactly 14 cycles after the request at these ports
   * - ``cfg_lane_mode``, ``cfg_lane_enable``
     - in
     - 1, 1
     - south
     - ``LANE_CTRL`` fields, static while the lane is out of soft reset
       (mode) or changing at any time (enable)
   * - ``cfg_add_en``
     - in
     - 84
     - south
     - ``ADD_EN`` bits of the lane
   * - ``cfg_ready``
     - out
     - 1
     - south
     - Out of reset and sweep done
   * - ``evt_valid``, ``evt_trib``, ``evt_bip``, ``evt_ptr_inc``,
       ``evt_ptr_dec``, ``evt_ndf``, ``evt_lop``, ``evt_ais``,
       ``evt_drop_slip``, ``evt_add_slip``, ``evt_wrong_num``
     - out
     - 1, 7, 3, 1 each
     - south
     - Event record of one tributary's last multiframe, in slot phase 3
       only
   * - ``evt_lom``
     - out
     - 1
     - south
     - Loss of multiframe, a level
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - south
     - Test

Slot timing
-----------

Each lane byte opens a slot of seven cycles. Inside the partition the slot
phase is 0 in the cycle in which ``lane_in_strobe`` is high at the
partition's pins, and counts 1 to 6 through the following cycles. All four
lanes share one strobe, so their slots line up, and the top's counter units
can serve two lanes' records in one slot.

The slot timer keeps a count of the slots that may still run without a
strobe: each strobe sets it to four, each phase 0 without a strobe takes
one off, and reset clears it. At zero the timer holds phase 0, as it does
after reset, until the next strobe opens a slot. A strobe therefore always comes in phase 0, also when a source
stops the strobe and starts it again in another cycle of its old grid
(interface document, Stopping the strobe). The four slots let the work
already begun end in its own phases: the visit and add request of the
first slot without a strobe are made, that visit's drop byte leaves in
phase 6 of the next slot, and the request's answer is written by phase 0
of the fourth. The calendar makes no visit in a slot that follows a slot without a strobe
(Calendar).

In each slot a partition handles three things:

* the lane byte, whose tributary T_s and TU position the slot sequencer
  names (demapper and mapper),
* one calendar visit of tributary T_c, which steps through 0 to N-1 (N = 63
  or 84), one per slot: a drop-bus byte when the desynchronizer allows one,
  and an add request when the add store has room,
* at most one add answer, for tributary T_a, requested two slots before.

Pass-through latency and answer delay
-------------------------------------

A byte sampled at the top's north pins at the edge that ends cycle c is in
the top's input register during cycle c + 1, which is slot phase 0 at the
partition. The partition drives it on ``lane_out`` during cycle c + 9 and
the top's output register on ``sdh_out`` during cycle c + 10, so L = 10. The
partition's eight cycles hold the mapper's work for the byte: its add
context and add store are read in the two slots' phases that follow the
sequencer's answer, and the replaced byte is selected into the output
register in phase 0 of the next slot.

The top gives every lane four register stages on each tributary bus, one
per partition width from the west pins, so lane 3's signals cross the die
in four steps and every lane sees the same delay. A request that leaves a
partition in cycle r reaches the pins in cycle r + 4. The framer bank
answers D = 6 cycles later at the pins, and the answer reaches the partition
in cycle r + 14, which is the same slot phase two slots later. D is
therefore fixed by the requirement that T_a's context access falls in a
fixed phase. Any D that keeps the answer within one calendar round would
work, and 6 gives the framer bank six cycles to look up its buffer.

Partition units and their signals
---------------------------------

``map_lane`` holds a slot timer, the slot sequencer, the calendar, the
demapper, the desynchronizer, the mapper, the event record and the
pass-through pipeline, with four SRAMs behind the common wrapper. The units
exchange these registered signals. Phases are slot phases as defined above.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Valid
     - Meaning
   * - ``phase[2:0]``
     - slot timer
     - every cycle
     - Slot phase 0 to 6; held at 0 from reset and from the fifth slot
       without a strobe until the next strobe
   * - ``slot_live``
     - slot timer
     - phases 1 to 6, and 0 of the next slot
     - The slot opened with a strobe
   * - ``seq_tu``
     - sequencer
     - phases 2 to 6, and 0 to 1 of the next slot
     - The slot's byte belongs to a tributary and the multiframe phase is
       known
   * - ``seq_trib[6:0]``
     - sequencer
     - as ``seq_tu``
     - T_s
   * - ``seq_frame[1:0]``
     - sequencer
     - as ``seq_tu``
     - Multiframe frame, 0 for the V1 frame to 3 for the V4 frame
   * - ``seq_index[5:0]``
     - sequencer
     - as ``seq_tu``
     - TU byte index within the frame, 0 for the V byte
   * - ``seq_data[7:0]``
     - sequencer
     - as ``seq_tu``
     - The lane byte itself
   * - ``cal_trib[6:0]``, ``cal_valid``
     - calendar
     - phases 0 to 6
     - T_c, stepping at phase 0 after each slot that opened with a strobe;
       ``cal_valid`` while the lane is enabled and ready and the slot before
       opened with a strobe
   * - ``map_hit``, ``map_byte[7:0]``
     - mapper
     - phase 0 of the slot after the byte's slot
     - Replace the byte, and its value; taken by the output register
   * - ``map_evt_slip``, ``map_evt_wrong``, ``map_evt_valid``
     - mapper
     - phase 2 of the slot after a V1 byte
     - Add-side events of T_s for the multiframe that the V1 byte closed
   * - ``*_ready``
     - each unit
     - level
     - The unit's SRAM sweep has ended

The lane-mode input selects TU-12 or VT1.5 numbering in the sequencer, the
calendar length N, and the VC size (140 or 104 bytes) in the demapper and
mapper.

.. include:: spec_drop.rst

.. include:: spec_add.rst

.. include:: spec_top.rst

.. include:: budgets.rst

.. include:: floorplan.rst
