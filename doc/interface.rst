Asarum-MAP interface
====================

Asarum-MAP maps and demaps asynchronous E1 and DS1 tributaries on the four
payload lanes of a channelized STM-4/OC-12 transport chip. Lane k
(k = 0 to 3) is bits [8k+7:8k] of the lane data buses, bit k of the lane
markers and the per-lane tributary bus signals, and bits [7k+6:7k] of the
tributary number buses. This document gives everything that can be seen at
the ports of ``asarum_map`` and in its registers. A testbench can be written
from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk_core``
     - 136.08 MHz (7.348 ns), seven cycles per lane byte. Every port except
       the APB ports is sampled and driven on its rising edge.
   * - ``rst_core_n``
     - Active low, asynchronous assertion. Resets every ``clk_core``
       register and starts the context sweep described below.
   * - ``pclk``
     - APB clock, 50 MHz, asynchronous to ``clk_core``.
   * - ``presetn``
     - Active low. Resets the bus side of the APB interface only.

A reset must be held for at least 16 cycles of its clock, and ``clk_core``
must run during ``rst_core_n``.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``sdh_in_data``
     - in
     - 32
     - Lane bytes, one per lane, first transmitted bit in bit 7 of the lane.
   * - ``sdh_in_spe``
     - in
     - 4
     - High on bytes that belong to the VC-4 (TU-12 mode) or to an STS-1 SPE
       (VT1.5 mode).
   * - ``sdh_in_j1``
     - in
     - 4
     - High on the J1 byte of the VC-4 or of an STS-1 SPE.
   * - ``sdh_in_v1``
     - in
     - 4
     - High on the J1 byte of the frame whose tributary bytes carry V1.
   * - ``sdh_in_strobe``
     - in
     - 1
     - High for one cycle in every seven. The lane inputs are sampled only
       in that cycle.
   * - ``sdh_out_*``
     - out
     - as in
     - The lane inputs after exactly 10 cycles, with bytes of add-enabled
       tributaries replaced.

``sdh_in_strobe`` is high in exactly one cycle of every seven once traffic
starts. Its spacing must not change while a lane carries traffic, so a
source that stops the strobe must stop it for at least one multiframe
(68,040 cycles) before it starts again. The design does not check the
spacing.

Stopping the strobe
~~~~~~~~~~~~~~~~~~~

You may stop ``sdh_in_strobe`` for at least one multiframe and start it
again in any cycle, whatever its distance from the last strobe. The four
lanes share the strobe, so they stop and start together. Each strobe opens
a slot of seven cycles in every lane. Call s0 the slot of the last strobe
and s1 to s4 the four slots that follow it.

Every lane finishes the work it has begun and then holds still:

* The calendar visit and the add request of s1 are made. The drop bytes
  of the visits of s0 and s1 leave in s1 and s2, in phase 6 of the slot
  like every drop byte, and the answers to the requests of s0 and s1
  arrive in s2 and s3, as in traffic. The framer bank must answer these
  two requests as it answers every other, although they come after the
  last strobe.
* No tributary is visited after s1, so no add request is made after s1
  and no drop byte leaves after s2, until the strobe starts again. An
  answer that arrives while no request is open is ignored and counted
  nowhere, as for a disabled lane (Add bus).
* Every context and every store keeps its content, and the event counters
  count nothing new. The counters can be read throughout.

The first strobe after the stop opens slot r as the first strobe after
reset does. Slot r makes no visit. The calendar goes on in slot r + 1 with
the tributary after the one visited in s1, so no tributary misses a visit
or gets an extra one. The first add request is made in r + 1 and the first
drop byte leaves in r + 2. Bytes pass through as always, exactly 10 cycles
after they enter.

A source that resumes its stream where it stopped, with the next byte of
the same frame, therefore loses nothing, as long as the framer bank
likewise holds each tributary's add stream over the stop and goes on with
it at the next request. The drop and add bits of every
tributary run on in order, no event is counted, and every tributary is
clean from slot r + 1 on. Counted without the stop, the drop timing of
every tributary goes on as before it, within the bound of Drop bus, with
one exception. When the byte of slot r belongs to the tributary visited
in s1, that visit has not seen it, so one later byte of that tributary
leaves one visit (one calendar round) late. A source that resumes
elsewhere in its frames is a new signal to the lane, which then finds the
frame, the multiframe and each pointer by the rules below, as after reset.

Pass-through latency
~~~~~~~~~~~~~~~~~~~~

A lane byte that is sampled at the input pins at the rising edge that ends
cycle c is driven on ``sdh_out_*`` during cycle c + 10, so the latency L is
exactly 10 cycles for every byte, marker and strobe. The strobe itself is
delayed with the data, so ``sdh_out_strobe`` marks the output byte. Bytes
that are not replaced leave exactly as they came, including ``spe``,
``j1`` and ``v1``.

The latency is built from one input register in the top, eight cycles in
the partition and one output register in the top.

Frame position
~~~~~~~~~~~~~~

In TU-12 mode the lane carries an STM-1 with one VC-4. The first byte with
``j1`` high is VC-4 byte 0 (row 0, column 0). Each later byte with ``spe``
high is the next VC-4 byte, counted row by row over 261 columns, so byte
n is at row n / 261 and column n mod 261. Bytes with ``spe`` low are not
counted. A byte with ``j1`` high restarts the count.

In VT1.5 mode the lane carries an STS-3 with three STS-1 SPEs. The bytes of
the three STS-1s are interleaved, STS-1 s on every byte with
(byte count mod 3) = s, where the count starts at 0 on the first byte after
a run of exactly nine bytes with ``spe`` low and restarts after each such run.
Each STS-1 SPE is counted from its own ``j1`` as above, over 87 columns.

Tributary positions
~~~~~~~~~~~~~~~~~~~

TU-12 mode, after the structure of ITU-T G.707 and of the reference
document, Design and Implementation of an E1/VC-4 Multiplexing and
Demultiplexing System for SDH, chapter 2. VC-4 column 0 is the path
overhead and columns 1 and 2 are fixed stuff. Column 3 + K + 3k (K = 0 to
2, k = 0 to 85) is column k of TUG-3 K. TUG-3 columns 0 and 1 are fixed
stuff, and TUG-3 column 2 + L + 7m (L = 0 to 6, m = 0 to 11) is column m of
TUG-2 L. TUG-2 column M + 3q (M = 0 to 2, q = 0 to 3) is column q of TU-12 M.

* Tributary number: t = 21K + 3L + M, 0 to 62.
* TU-12 byte b = 4r + q in VC-4 row r (0 to 8), so each frame carries 36
  bytes of each TU-12 and byte 0 is its V byte.

VT1.5 mode, after GR-253-CORE. STS-1 SPE column 0 is the path overhead and
columns 29 and 58 are fixed stuff. The remaining 84 columns, numbered x = 0
to 83 in order, hold column m = x / 7 of VT group G = x mod 7, and column
m = V + 4q (V = 0 to 3, q = 0 to 2) of a VT group is column q of VT1.5 V.

* Tributary number: t = 28s + 4G + V, 0 to 83, for STS-1 s.
* VT1.5 byte b = 3r + q, 27 bytes per frame, byte 0 the V byte.

Multiframe
~~~~~~~~~~

The frame whose J1 byte has ``v1`` high carries V1 in byte 0 of every
tributary, and the next three frames carry V2, V3 and V4. H4 (path
overhead row 5) bits 7 and 8 read 01 in the V1 frame, then 10, 11 and 00,
after the reference document, chapter 2. A lane reports loss of multiframe
(``STATUS.LOM``) from the first frame whose H4 disagrees with the ``v1``
phase until four frames in a row agree. The ``v1`` marker alone sets the
phase. In VT1.5 mode each STS-1 has its own marker, phase and H4, and LOM is
set while any of the three disagrees. LOM reads 0 after reset. Until the
first ``v1`` marker the phase is unknown, and nothing is dropped or
replaced.

TU pointer and VC byte positions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

V1 and V2 form the pointer word NNNNSSID IDIDIDID. The 10-bit value gives
the offset of V5 from the byte after V2. The TU-12 VC-12 has 140 bytes
(offsets 0 to 139) and the VT1.5 SPE has 104 (0 to 103). V3 is the negative
justification opportunity and the byte after V3 the positive one. The SS
bits are not checked.

The demapper interprets the pointer after ITU-T G.783 annex D:

.. list-table::
   :header-rows: 1

   * - Received V1, V2
     - Result
   * - NDF normal (NNNN within one bit of 0110), value in range, equal to
       the active pointer
     - normal
   * - NDF normal, five I bits inverted, three or more
     - increment: the byte after V3 is stuff in this multiframe, then
       pointer + 1 (count ``PTR_INC``)
   * - NDF normal, five D bits inverted, three or more
     - decrement: V3 carries VC data in this multiframe, then pointer - 1
       (count ``PTR_DEC``)
   * - NDF enabled (NNNN within one bit of 1001), value in range
     - new pointer at once (count ``NDF``), unless it enters LOP (below)
   * - the same new value three times in a row, NDF normal
     - new pointer, no count
   * - V1 and V2 all ones three times in a row
     - AIS state (count ``AIS`` on entry); nothing is dropped
   * - eight invalid pointers in a row, or in the normal state eight NDF
       enabled with a value in range in a row
     - LOP state (count ``LOP`` on entry); nothing is dropped

A tributary leaves AIS or LOP on three equal valid pointers with NDF normal,
or on one valid pointer with NDF enabled. Every change of state restarts
the runs of invalid pointers, equal new values and all-ones pointers, so
the three equal values that leave LOP are counted from its entry. The run
of NDF enabled goes on across a change of state. An increment or decrement is
accepted only three or more multiframes after the last pointer change.
After any reset every tributary starts in LOP without a count, so its first
pointer is accepted after three equal pointers (three multiframes).
A new pointer, by NDF or by three equal values, applies from the byte after
the V2 that carried it. At the first V5 after a new pointer, BIP-2 is
checked over the VC bytes since the last V5.

A tributary is dropped from the first payload bit that follows both a V1
byte and a V5 byte received since it last entered the normal state, the V1
byte since ``ENABLE`` last rose. Neither that V5 byte nor any later byte of
the tributary may have been received with ``ENABLE`` low. When ``ENABLE``
rises in the slot of a tributary's V1 byte, the drop may start only after
the next V5 byte: that V1 byte can count as received since the rise and,
for the V5 byte before it, as received with ``ENABLE`` low.

C-12 and VT1.5 SPE contents
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The VC is split into four sub-frames of 35 (TU-12) or 26 (VT1.5) bytes,
after ITU-T G.707 and the reference document, chapter 2. D is a byte of
payload bits, R fixed stuff and O overhead, both sent as zero.

.. list-table::
   :header-rows: 1

   * - Sub-frame
     - C-12 (E1), 35 bytes
     - VT1.5 SPE (DS1), 26 bytes
   * - 1
     - V5, R, 32 D, R
     - V5, RRRRRRIR, 24 D
   * - 2
     - J2, C1 C2 OOOO RR, 32 D, R
     - J2, C1 C2 OOOO IR, 24 D
   * - 3
     - N2, C1 C2 OOOO RR, 32 D, R
     - Z6, C1 C2 OOOO IR, 24 D
   * - 4
     - K4, C1 C2 RRRRR S1, S2 DDDDDDD, 31 D, R
     - Z7, C1 C2 RRR S1 S2 R, 24 D

The payload bits are taken in transmission order: bit 1 (the MSB) of each
byte first, and each I bit and each S bit in its place in that order. An E1
multiframe carries 1,023 payload bits, plus S1 when the majority of the
three C1 bits is 0 and S2 when the majority of the three C2 bits is 0. A DS1
multiframe carries 771, plus S1 and S2 in the same way.

V5 bits 1 and 2 carry BIP-2: even parity over bits 1, 3, 5, 7 and over bits
2, 4, 6, 8 of every byte of the previous VC multiframe, V5 included, after
ITU-T G.707, clause 9.3.2.1. V1, V2 and V4 are excluded. V3 is included only
in a multiframe with a decrement, where it carries a VC byte, and the stuff
byte after V3 of an increment is excluded. The number of the two bits that
differ (0 to 2) counts into ``BIP``. A decrement can put two V5 bytes
between two V1 bytes (TU-12 pointer 105 to 104, VT1.5 pointer 78 to 77), so
a multiframe can count up to 4.

Added tributaries
~~~~~~~~~~~~~~~~~

An add-enabled tributary has every byte of its TU replaced, V1 to V4
included. The mapper sends:

* pointer value 0 with NDF normal (V1 = 0x68 with SS = 10 for TU-12,
  0x6C with SS = 11 for VT1.5; V2 = 0x00), V3 and V4 = 0x00, so V5 is the
  byte after V2;
* V5 with BIP-2 over its previous multiframe, REI, RFI and RDI zero and
  signal label 010 (asynchronous);
* J2, N2 (Z6) and K4 (Z7) as zero, R and O bits as zero;
* C1 = 111 (S1 stuff) and C2 = 000 (S2 data) for the nominal rate, with
  C1 = 000 to send one more bit and C2 = 111 to send one fewer, decided at
  each multiframe start from the fill of the add store.

An add enable written by APB takes effect at the tributary's next V1 byte
on the lane, so a TU is never partly replaced within a multiframe. Requests
for the tributary start when the enable is written. When its add store holds
fewer than ``STORE_BITS`` - 16 bits (80) at that V1 byte, the payload starts
with filler bits that make the store up to 80, followed by the framer bank's
bits in order, and no ``ADD_SLIP`` is counted. An enable written 60 us or
more before that V1 byte, with the framer bank answering every request for
which it holds a byte, starts without filler.

Tributary ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``trib_drop_valid``
     - out
     - 4
     - One cycle per dropped byte, at most one per lane in seven cycles.
   * - ``trib_drop_num``
     - out
     - 28
     - Tributary of the byte.
   * - ``trib_drop_data``
     - out
     - 32
     - Eight payload bits, the earliest in bit 7.
   * - ``trib_add_req``
     - out
     - 4
     - One cycle per request, at most one per lane in seven cycles.
   * - ``trib_add_req_num``
     - out
     - 28
     - Tributary requested.
   * - ``trib_add_valid``
     - in
     - 4
     - The answer, exactly D = 6 cycles after the request.
   * - ``trib_add_num``
     - in
     - 28
     - Tributary of the answered byte.
   * - ``trib_add_data``
     - in
     - 32
     - Eight payload bits for the tributary, the earliest in bit 7.

Every signal of these buses is sampled or driven in one cycle only, when its
valid or request is high. Other cycles carry no meaning.

Drop bus
~~~~~~~~

Each tributary of a lane in ``ENABLE`` and out of reset is dropped, whether
or not it is add-enabled. The bits of a tributary leave in the order in
which they were mapped, eight per byte, with gaps of whole bytes. Byte
boundaries bear no relation to the tributary's own framing. The drop rate
follows the received rate: one-bit justifications and eight-bit pointer
steps are spread out over time. Between pointer steps the count of a
tributary's dropped bits, taken at each of its drop bytes with that byte
included, stays within a band 32 bits wide around a straight line at the
tributary's mean rate. Nothing is dropped for a tributary in AIS or LOP,
or while the lane has no multiframe phase.

An elastic store of ``STORE_BITS`` (96) bits per tributary sits between the
demapper and the drop bus. When it would overflow or underflow, the
tributary's store is re-centred, which loses or repeats bits once, and the
multiframe counts into ``DROP_SLIP``. After an SPE cut short by an early
``j1`` (a new AU-4 or STS-1 pointer by NDF), the store may slip once at
any depth that ``STORE_BITS`` allows, because the cut can bring two of a
tributary's runs of bytes without payload closer together than the TU or
VT structure does.

Add bus
~~~~~~~

At each visit of a tributary's calendar slot the lane requests a byte
(``trib_add_req``, ``trib_add_req_num``) when the tributary is add-enabled
and its add store has room for eight more bits. The framer bank answers
each request exactly D = 6 cycles later at the pins, with
``trib_add_valid`` high, ``trib_add_num`` equal to the request's number and
a byte, or with ``trib_add_valid`` low when it has no byte. The calendar
visits each tributary once every 63 slots (TU-12) or 84 slots (VT1.5), in
tributary order, so a request is never open twice for one tributary.

An answer with ``trib_add_valid`` high is discarded and the multiframe
counts into ``WRONG_NUM`` when its number differs from the request's, or
when no request was made D cycles before. A request is made only while the
add store has room, so it can't overflow. When a byte is due and the add
store holds too few bits, the mapper moves its read position back to
``STORE_BITS`` - 16 bits (80) before the write position, so those bits are
sent again once, and the multiframe counts into ``ADD_SLIP``.

A lane visits the calendar slots only while ``ENABLE`` is high and the lane
is ready. An answer that comes when the lane made no visit two slots before
is ignored: nothing is written and no tributary counts it. This applies to
every answer while ``ENABLE`` is low, during a soft reset and until
``STATUS.READY[k]`` is set after it. ``ENABLE`` counts as fallen from the
first slot that the lane does not visit, and the answers to the visits of
the last two slots before it still arrive after it and are taken or
discarded as above. Such a discard counts into ``WRONG_NUM`` only when the
tributary is add-enabled and ``ENABLE`` is high again at its next V1 byte,
because a multiframe that ends while the lane is disabled is not counted.
The lane byte of the last visited slot may already pass unchanged.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable of every scan chain.
   * - ``test_mode``
     - in
     - 1
     - Held high in every test mode. Resets then come straight from
       ``rst_core_n`` and ``presetn``, lane soft resets are blocked and the
       SRAMs are held idle.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19 each
     - Chains 0 to 15 are the partitions' (four each, lane 0 first), 16 and
       17 the top's ``clk_core`` chains and 18 its ``pclk`` chain.

In functional mode ``scan_en`` and ``test_mode`` must be low and
``scan_out`` carries no meaning.

APB interface
-------------

APB3 with 12-bit byte addresses and 32-bit data. ``apb_paddr`` bits 1 and
0 are ignored. Each access is passed to the ``clk_core`` domain and
``apb_pready`` stays low until its answer returns, which takes at most 12
``pclk`` cycles plus 12 ``clk_core`` cycles.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - ``ID``
     - R
     - 0x4D41_5001
   * - 0x004
     - ``STATUS``
     - R
     - [3:0] ``READY`` per lane (out of reset and sweep done), [7:4]
       ``LOM`` per lane, [8] ``COUNTERS_READY``
   * - 0x008
     - ``CNT_HIGH``
     - R
     - Bits 63:32 of the counter word that the last ``EVT_CNT`` read
       returned
   * - 0x010 + 4k
     - ``LANE_CTRL[k]``
     - RW
     - [0] ``SOFT_RESET``, [1] ``MODE`` (0 TU-12/E1, 1 VT1.5/DS1), [2]
       ``ENABLE``
   * - 0x040 + 0x10k + 4w
     - ``ADD_EN[k][w]``
     - RW
     - Bit i is the add enable of tributary 32w + i of lane k, w = 0 to 2.
       Bits for tributaries above 83 read 0.
   * - 0x800 + 0x200k + 4t
     - ``EVT_CNT[k][t]``
     - R, clear
     - Bits 31:0 of the counter word of lane k, tributary t (0 to 83).
       The read clears the whole word and loads ``CNT_HIGH``.

Every register resets to zero. An access to any other address, a write to a
read-only register, and a write to ``LANE_CTRL[k]`` that changes ``MODE``
while ``SOFT_RESET`` of that lane reads 0, ends with ``apb_pslverr`` high
and changes nothing. To change a lane's mode, write ``SOFT_RESET`` = 1,
then the new ``MODE`` with ``SOFT_RESET`` = 1, then ``SOFT_RESET`` = 0.

Counter word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Counts
   * - 11:0
     - ``BIP``
     - BIP-2 errors, 0 to 4 per multiframe
   * - 19:12
     - ``PTR_INC``
     - pointer increments
   * - 27:20
     - ``PTR_DEC``
     - pointer decrements
   * - 35:28
     - ``NDF``
     - new pointers by NDF
   * - 39:36
     - ``LOP``
     - LOP entries
   * - 43:40
     - ``AIS``
     - AIS entries
   * - 51:44
     - ``DROP_SLIP``
     - multiframes in which the drop store slipped
   * - 57:52
     - ``ADD_SLIP``
     - multiframes in which the add store slipped
   * - 63:58
     - ``WRONG_NUM``
     - multiframes with one or more discarded answers

Each field saturates at its all-ones value. Events of a multiframe are
counted once the tributary's next V1 byte has passed the lane, and the
counter word is updated within 14 cycles of that byte.

A drop-side event (``BIP`` to ``DROP_SLIP``) is counted when it occurs
while ``ENABLE`` is high, whether or not the tributary is dropped, and it
reaches the counter at the next V1 byte even when ``ENABLE`` has fallen by
then. A pointer event occurs at the V2 byte, a BIP-2 error at the V5 byte that
carries the parity, and a slip at the visit or lane byte at which the store
is re-centred. BIP-2 is checked only when a VC multiframe and the V5 byte
after it were all received in the normal state with ``ENABLE`` high, so the
VC multiframe in progress when the tributary enters the normal state is not
checked. Add-side events (``ADD_SLIP``, ``WRONG_NUM``) are counted for every
add-enabled tributary, except in a multiframe that ends while ``ENABLE`` is
low (Add bus).

A counter read and an event of the same tributary can meet in one slot. The
read then returns every event counted before it, and the cleared word
receives every event counted after it, so no event is lost or counted twice.

Resets and their effect
-----------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Every ``clk_core`` register, configuration included, resets.
       ``sdh_out_*`` is all zero while it is low. After it rises, the lanes
       pass bytes unchanged after L cycles while the partitions and the
       counter unit clear their SRAMs, which takes fewer than 600 cycles.
       Every APB access ends at once with ``apb_pslverr`` until
       ``COUNTERS_READY`` is set, and no byte is dropped, requested or
       replaced until ``STATUS.READY`` is set. Each lane follows the
       frames, the multiframe phase and H4 from the release, sweep
       included.
   * - ``presetn``
     - Clears ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` and starts
       a flush. An access that had already passed to the ``clk_core`` side
       is carried out once and its answer is discarded, so a counter read
       in flight may clear its counter or not. Until that access has
       finished, a new access waits with ``apb_pready`` low, so the first
       access after the reset can take up to twice the usual time. Every
       later access is carried out exactly once with its own answer, after
       a ``presetn`` pulse of any length. Lanes, registers and counters are
       not affected.
   * - ``LANE_CTRL[k].SOFT_RESET``
     - Lane k resets its processing and sweeps its contexts after release.
       It passes bytes unchanged with latency L throughout, drops, requests
       and replaces nothing, and ignores answers until ``STATUS.READY[k]``
       is set (see the add bus). It follows the frames, the multiframe
       phase and H4 from the release, sweep included. Its counters keep
       their values.
       ``STATUS.READY[k]`` is low until the sweep ends.

From at most three ``pclk`` cycles after ``rst_core_n`` falls until
``COUNTERS_READY`` rises, every APB access ends in its first access cycle
with ``apb_pslverr`` high, and an access that was waiting for the
``clk_core`` side ends the same way. Such an access has no lasting effect,
because the core reset clears every register and counter that it could have
changed. An access whose answer was already on its way to ``pclk`` when the
core reset came may still end without error, with its true read data.
Otherwise each access is carried out exactly once, and ``apb_pslverr`` low
says so.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Lane byte and calendar visit of the same tributary in one slot
     - Both are served. The later access of the drop or add context takes
       the fields that the earlier one wrote, so fills stay exact.
   * - Add answer and lane byte of the same tributary in one slot
     - Both are served, as above.
   * - ``EVT_CNT`` read and an event of that word
     - See the counter word.
   * - ``ADD_EN`` write in mid-multiframe
     - Takes effect at the tributary's next V1 byte.
   * - ``LANE_CTRL`` write of ``ENABLE``
     - Takes effect at the next slot. After ``ENABLE`` rises, a
       tributary's bytes are replaced from its next V1 byte and dropped as
       TU pointer and VC byte positions gives. Both stop at once when it
       falls. Answers while it is low are ignored (see the add bus). After
       each rise you must keep ``ENABLE`` high for one calendar round (441
       cycles in TU-12 mode, 588 in VT1.5 mode), so that every tributary is
       visited before the next rise. Otherwise four rises can reach a
       tributary between two of its visits, and its drop can then start
       elsewhere than TU pointer and VC byte positions gives, with bits
       stored before the first fall.
   * - APB access and any reset
     - See the resets.
