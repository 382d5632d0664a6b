Top level
---------

The top, ``asarum_map``, places the four partitions in a row and holds
everything around them: the lane input and output registers, the
tributary-bus pipelines, the reset registers, the APB interface on
``pclk``, the register file on ``clk_core`` and two event counter units,
each with one SRAM.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Contents
   * - ``u_lane0`` to ``u_lane3``
     - ``map_lane``
     - ``clk_core``
     - One lane each
   * - ``u_lane_input0`` to ``u_lane_input3``
     - ``lane_input_register``
     - ``clk_core``
     - North strip register of one lane, strobe included
   * - ``u_lane_output0`` to ``u_lane_output3``
     - ``lane_output_register``
     - ``clk_core``
     - South output register of one lane
   * - ``u_tributary_bus0`` to ``u_tributary_bus3``
     - ``tributary_bus_pipeline``
     - ``clk_core``
     - Four stages on the drop bus, the add request and the add answer of
       one lane
   * - ``u_core_reset``
     - ``reset_sync``
     - ``clk_core``
     - Synchronized core reset
   * - ``u_lane_reset0`` to ``u_lane_reset3``
     - ``lane_reset``
     - ``clk_core``
     - Boundary reset register of one partition
   * - ``u_apb_interface``
     - ``apb_interface``
     - ``pclk``
     - APB3 slave, request side of the handshake, core-in-reset flag
   * - ``u_register_file``
     - ``register_file``
     - ``clk_core``
     - Acknowledge side of the handshake and every register
   * - ``u_counter_a``, ``u_counter_b``
     - ``event_counter_unit``
     - ``clk_core``
     - Counters of lanes 0 and 1 (A) and of lanes 2 and 3 (B)

Every clock crossing goes through ``sync_2ff`` or ``reset_sync``. The only
signals that pass between ``pclk`` and ``clk_core`` are the request, the
acknowledge, ``COUNTERS_READY``, the core reset, and the held address, write
data and read data that the handshake qualifies.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Resets
   * - Core reset
     - ``rst_core_n`` through ``u_core_reset``
     - Every ``clk_core`` register of the top, and through the lane reset
       registers every partition
   * - Lane reset k
     - ``u_lane_resetk``: a register that is cleared by the core reset and
       loads the inverse of ``LANE_CTRL[k].SOFT_RESET``
     - ``u_lanek`` through its ``rst_core_n`` port
   * - APB reset
     - ``presetn`` through a ``reset_sync`` on ``pclk``
     - ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` and the flush flag
       of the APB interface

Every reset is asserted asynchronously and released on two edges of its own
clock. A lane reset is released one cycle after the core reset, and in the
cycle after ``SOFT_RESET`` is written to 0. While ``test_mode`` is high
every reset wrapper passes its pin straight through and each lane reset
follows ``rst_core_n``, so a soft reset can't act and shifting never resets
a register.

The lane output registers are reset by the core reset, so ``sdh_out_*`` is
all zero while ``rst_core_n`` is low.

Lane data and markers in the input registers and the data and numbers of
the tributary buses are plain pipeline registers without a reset. Every
strobe, valid and request bit is reset. The APB hold registers, the
register file's copy of them, its read data and error registers, the
counter units' record fields and their write data register have no reset
either, because they are read only in cycles that a reset register
qualifies. The APB request and the two ``pclk`` synchronizers of the
handshake have no reset for the reasons given under APB handshake.

Lane registers and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has one input register in the north strip, directly above the
partition's ``lane_in`` pins, and one output register in the south band
under its ``lane_out`` pins. ``sdh_in_strobe`` is registered once for each
lane, so every partition gets its strobe from a register beside its pins.
The four ``lane_out_strobe`` outputs are equal, and ``sdh_out_strobe`` is
registered from lane 0.

A byte sampled at the north pins at the edge that ends cycle c is at the
partition pins in cycle c + 1, leaves the partition in cycle c + 9 and is
driven on ``sdh_out_*`` in cycle c + 10, so L = 1 + 8 + 1 = 10 for every
lane, byte, marker and strobe.

Tributary-bus pipelines
~~~~~~~~~~~~~~~~~~~~~~~

Each lane's drop bus, add request and add answer pass through exactly four
register stages between the partition and the west pins.

.. list-table::
   :header-rows: 1

   * - Bus
     - Direction
     - Bits per stage
     - Reset bits
   * - ``drop_valid``, ``drop_num``, ``drop_data``
     - partition to pins
     - 16
     - valid
   * - ``add_req``, ``add_req_num``
     - partition to pins
     - 8
     - request
   * - ``add_valid``, ``add_num``, ``add_data``
     - pins to partition
     - 16
     - valid

One stage is placed per partition width towards the west pins, so lane 3's
signals cross the die in four steps. Lane 0 lies beside the pins and still
gets four stages. Because every lane has the same number of stages, the
answer delay is the same for all four partitions: a request driven by the
partition in cycle r is at the pins in cycle r + 4, the framer bank answers
at the pins in cycle r + 10 (D = 6), and the answer is at the partition in
cycle r + 14.

Slot phase at the top
~~~~~~~~~~~~~~~~~~~~~

Each counter unit keeps its own slot phase, 0 to 6, from the registered
strobe of one of its lanes (lane 0 for A, lane 2 for B). Phase 0 is the
cycle in which ``lane_in_strobe`` is high at the partition pins, which is
the cycle after ``sdh_in_strobe`` is high at the top's pins, so the top's
phases equal the partitions' phases. The phase counts on without a strobe,
wrapping from 6 to 0, and restarts at 1 in the cycle after each strobe. A
counter read is therefore served while no lane carries traffic. A strobe
that starts traffic again may come in any phase of this count, which then
jumps to 1. The partitions make their last records within four slots of
the last strobe and none during the stop, which lasts at least one
multiframe, so no record is pending when the count jumps.

APB handshake
~~~~~~~~~~~~~

An access crosses from ``pclk`` to ``clk_core`` and back through a
four-phase request and acknowledge handshake. Each direction has one
``sync_2ff``.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - Action
   * - 1
     - ``pclk``
     - At the end of the setup phase, or of a later cycle of the access if
       the synchronized acknowledge or the flush was still pending, raise
       the request.
   * - 2
     - ``clk_core``
     - When the synchronized request is high, ``COUNTERS_READY`` is set and
       the register file is idle with its acknowledge low, copy the hold
       registers.
   * - 3
     - ``clk_core``
     - Decode and carry out the access, one cycle for a register, up to
       nine for a counter read. Load the read data and error registers and
       raise the acknowledge.
   * - 4
     - ``pclk``
     - When the synchronized acknowledge is high while the request is up,
       drop the request. Unless a flush is pending, also take the read data
       and error into the output registers and drive ``apb_pready`` high
       for one cycle.
   * - 5
     - ``clk_core``
     - When the synchronized request is low, drop the acknowledge.

The hold registers load the address, write data and direction from the bus
at every ``pclk`` edge while the request is low, so the edge that raises the
request also captures its access. They change only while the request is
low, and the read data and error registers only while the acknowledge is
low, so the side that samples them always finds them stable. The read data,
``apb_pready`` and ``apb_pslverr`` are driven from ``pclk`` registers.

A new request is raised only while the synchronized acknowledge is low, so
an access waits until the ``clk_core`` side has finished the one before it.
Counting the ``clk_core`` edge that first samples the request as the first,
the acknowledge is raised at the 4th edge for a register access and at the
12th edge at the latest for a counter read. ``apb_penable`` is not used,
because every access starts from ``apb_psel`` and ``apb_pready`` comes from
a register.

The request register and the two synchronizers have no reset. The request
falls with its acknowledge, or at the first edge at which the core-in-reset
flag below is low, so only a core reset can end a handshake early. A reset
on either synchronizer would change its output inside the setup window of
``pclk`` registers that are not in that reset. Their inputs are reset
asynchronously on ``clk_core``, which is where the asynchronous capture
takes place. At power-on, with both resets held, the synchronizers settle
at the second ``pclk`` edge and the request is low from the third.

APB reset
~~~~~~~~~

``presetn`` resets ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` and a
flush flag, and nothing else. While the flush flag is low no request is
raised and no answer is taken. The flag is set at the first edge at which
both the request and the synchronized acknowledge are low. A request that
was up at the reset therefore stays up until its acknowledge arrives, the
``clk_core`` side carries that access out once, and its answer is
discarded. Every later access waits with ``apb_pready`` low until the flag
is set, and is then carried out exactly once with its own answer. This
holds for a ``presetn`` pulse of any length, even one ``pclk`` cycle.

.. list-table::
   :header-rows: 1

   * - ``presetn`` asserted
     - Access in flight
   * - before the edge that raises the request
     - Not carried out
   * - while the request is up
     - Carried out once, its answer discarded, so a counter read clears its
       counter without returning it
   * - after the answer was taken
     - Carried out and answered

A ``presetn`` assertion inside the setup window of the edge that would raise
a request can leave the request either way. Because the hold registers load
at that same edge, a request that rises always carries the address and data
that were on the bus then.

Core-in-reset flag
~~~~~~~~~~~~~~~~~~

The APB interface uses the core's ready state only as ``COUNTERS_READY``
through its ``sync_2ff`` on ``pclk``. ``COUNTERS_READY`` is cleared
asynchronously by the core reset and rises only after both counter sweeps
are done, so the flag falls two or three ``pclk`` edges after ``rst_core_n``
is asserted, and rises two or three edges after ``COUNTERS_READY``. Every
``pclk`` register sees the flag change in the same cycle. The flag means
"core ready", so it is low whenever ``COUNTERS_READY`` is held in reset.

.. list-table::
   :header-rows: 1

   * - Flag low at
     - Outcome
   * - the edge that ends the setup phase
     - No request is raised. ``apb_pready`` and ``apb_pslverr`` are high
       in the first access cycle.
   * - an edge while the request is up and the synchronized acknowledge
       is low
     - The request is dropped and the access ends in the next cycle with
       ``apb_pslverr``.
   * - an edge at which the synchronized acknowledge is high
     - The access ends normally, with its own read data and error.

A dropped request can't be carried out later. The register file copies a
request only while ``COUNTERS_READY`` is set, which after a core reset is
at least 256 ``clk_core`` cycles (about 94 ``pclk`` cycles) after the
release, long after the request has fallen. An access that the register
file had finished before the reset, but whose acknowledge the reset cleared
before the ``pclk`` side saw it, ends with ``apb_pslverr``, and the core
reset has undone its effect. An acknowledge that was already in the
synchronizer when the reset came is still taken, and the access ends
without error with its true read data, because the read data and error
registers of the register file have no reset. A lane's soft reset does not
touch the flag, so you can clear ``SOFT_RESET`` through APB.

Register file
~~~~~~~~~~~~~

The register file holds ``LANE_CTRL[0..3]`` (3 bits each), ``ADD_EN`` (84
bits per lane), ``CNT_HIGH``, the read data and error registers and a
registered ``COUNTERS_READY``, the AND of both units' sweep flags.
``STATUS.READY`` is read from each partition's ``cfg_ready`` and
``STATUS.LOM`` from its ``evt_lom``. ``LANE_CTRL`` and ``ADD_EN`` drive
``cfg_lane_mode``, ``cfg_lane_enable`` and ``cfg_add_en`` directly, and
``SOFT_RESET`` drives the lane reset registers.

An access is decoded in the cycle after the register file copies the hold
registers. The error conditions are checked in that cycle, and an access
with an error changes nothing and dispatches nothing. A write to
``LANE_CTRL[k]`` is an error when ``SOFT_RESET`` of lane k is 0 and the
written ``MODE`` differs from the stored one. ``EVT_CNT`` addresses with a
tributary number above 83 are unmapped.

Each ``ADD_EN`` word, ``CNT_HIGH``, the read data register and the copy of
the hold registers are clocked through a ``clock_gate`` that is enabled
only in the cycle in which they load, because they change rarely. On the ``pclk`` side the hold registers
and the read data output register are gated the same way.

A valid ``EVT_CNT[k][t]`` read raises a request to unit A (k = 0, 1) or B
(k = 2, 3) with word address (k mod 2) * 128 + t and holds it until the
unit's done pulse. The register file then loads bits 31:0 of the word into
the read data register and bits 63:32 into ``CNT_HIGH``.

Event counter units
~~~~~~~~~~~~~~~~~~~

Each unit owns one ``sram_256x64``. Word (k mod 2) * 128 + t holds the
counter word of lane k, tributary t, in the format that Asarum-MAP
interface, section Counter word, gives. Words 84 to 127 and 212 to 255 are
cleared by the sweep and never used.

In phase 3 each unit registers the event record of each of its two lanes.
The SRAM then works to a fixed schedule:

.. list-table::
   :header-rows: 1

   * - Phase
     - SRAM access
     - Other work
   * - 4
     - read, local lane 0's record word
     -
   * - 5
     - read, local lane 1's record word
     -
   * - 6
     -
     - add local lane 0's record to the read data, into the write register
   * - 0
     - write, local lane 0's record word
     - add local lane 1's record to the read data, into the write register
   * - 1
     - write, local lane 1's record word
     -
   * - 2
     - read, counter word for APB
     -
   * - 3
     - write zero, the same word
     - register both lanes' records
   * - 4
     -
     - the register file takes the APB word from the read data register

A record access is made only when its record is valid, and the APB pair
only when a read is requested. The write of zero always follows the APB
read in the next cycle, even if a strobe restarts the phase between them,
and no second read starts while the done pulse of the first is high, even
if the restart brings phase 2 round again at once. At most six accesses
fall in one slot.

Every field is increased by its event count and held at its all-ones value.
The record for the adders is selected one cycle ahead into a register, and
the sum goes into the write data register, so the path from the SRAM's read
data register holds the saturating adders alone and the SRAM data inputs
see only a register output.

An APB read and an event of the same word can't overlap, because the read
and the clear take place in phases 2 and 3, after the writes of the
previous slot's records and before the reads of this slot's. No forwarding
is needed.

.. list-table::
   :header-rows: 1

   * - Record at the partition pins
     - APB read in phase 2 of slot s + 1
   * - phase 3 of slot s or earlier
     - counted in the returned word
   * - phase 3 of slot s + 1 or later
     - counted in the cleared word

After every core reset each unit writes zero to all 256 words, one per
cycle, in the 256 cycles that follow the reset's release. The sweep takes
every SRAM cycle, and a record that arrived meanwhile would be lost. None
can arrive, because the partitions are reset with the units and send no
record before their own, longer sweep ends. No APB read can arrive either,
because the APB interface refuses every access until ``COUNTERS_READY``.
``COUNTERS_READY`` is a register that
follows the AND of both units' sweep flags, so it rises one cycle after the
later flag.
