Add path
--------

The mapper builds the TU-12 or VT1.5 of every add-enabled tributary from
bits that the framer bank supplies on the add bus. It owns two SRAMs: the
add context, one word per tributary at address t, and the add store, which
holds ``STORE_BITS`` payload bits per tributary. Up to 64 bits the store
uses word t. Above 64 it uses word t for bits 0 to 63 and word 128 + t for
the rest.

The mapper has two sides that share the SRAMs by slot phase. The tributary
side requests a byte for T_c at each calendar visit and merges the answer
for T_a two slots later. The lane side builds the replacement for each
byte of T_s. Each side writes only its own context fields, through the bit
mask.

Add context
~~~~~~~~~~~

P is the pointer width, clog2(``STORE_BITS``) + 1, so P = 7 at 64 bits and
8 above 64. Both pointers count bits modulo 2 x ``STORE_BITS``, and bit n
of the stream sits at store position n modulo ``STORE_BITS``. The fill is
the write pointer minus the read pointer, modulo 2 x ``STORE_BITS``, and
lies between 0 and ``STORE_BITS``. Bit positions below are for P = 7.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Width
     - Owner
     - Meaning
   * - 6:0
     - ``write_pointer``
     - P
     - tributary side
     - Next store bit to be written
   * - 7
     - ``wrong_toggle``
     - 1
     - tributary side
     - Set to the inverse of ``wrong_seen`` at every discarded answer
   * - 14:8
     - ``read_pointer``
     - P
     - lane side
     - Next store bit to be sent
   * - 16:15
     - ``decision``
     - 2
     - lane side
     - S1/S2 decision of the current VC multiframe: 00 nominal, 01 one
       more bit, 10 one fewer bit
   * - 18:17
     - ``bip``
     - 2
     - lane side
     - BIP-2 over the VC bytes sent since the last V5 (bit 18 covers bits
       1, 3, 5, 7 of the byte)
   * - 19
     - ``active``
     - 1
     - lane side
     - The tributary is replaced
   * - 21:20
     - ``epoch``
     - 2
     - lane side
     - Lane enable epoch in which ``active`` was written
   * - 22
     - ``wrong_seen``
     - 1
     - lane side
     - Copy of ``wrong_toggle`` taken at the last V1 byte
   * - 23
     - ``slip``
     - 1
     - lane side
     - The store underflowed in the current multiframe

The mapper keeps no byte position in the context. Its TU pointer is fixed
at 0, so the role of a byte follows from the sequencer's frame and index
alone.

The lane enable epoch is a two-bit count of the rises of
``cfg_lane_enable``. A rise counts from the first cycle in which the
enable is high, before the count register steps in the next cycle, so
both sides compare with the new epoch even when the rise meets the
activity decision of phase 4 or the request decision of phase 3. A
tributary counts as active only while its ``epoch`` equals the count, so
after the lane enable falls and rises every tributary waits for its next
V1 byte, including one whose bytes did not pass while the lane was
disabled. Four rises between two bytes of a tributary (about 70 slots)
can let it resume early.

Slot schedule
~~~~~~~~~~~~~

Phases are slot phases. The SRAM wrapper returns read data two cycles
after the address.

.. list-table::
   :header-rows: 1

   * - Phase
     - Add context
     - Add store
     - Other work
   * - 0
     - lane write of T_s from the previous slot
     - tributary write of word 1 (above 64 bits)
     - ``map_hit`` and ``map_byte`` taken by the output register
   * - 1
     - tributary read of T_c
     -
     - ``cfg_add_en`` bit of T_c selected
   * - 2
     - lane read of T_s
     - lane read of word 0
     - ``cfg_add_en`` bit of T_s selected, ``map_evt_*`` valid
   * - 3
     -
     - lane read of word 1 (above 64 bits)
     - request decision, byte role decoded
   * - 4
     -
     -
     - ``add_req`` valid, answer registered, fill, underflow and
       decision of T_s
   * - 5
     -
     -
     - answer checked and rotated into place, byte assembled into
       ``map_byte``
   * - 6
     - tributary write of T_a
     - tributary write of word 0
     - BIP-2 updated

The add context is used four times per slot and the add store twice, or
four times above 64 bits, so at most four of the seven cycles of either
SRAM are taken.

The request leaves in phase 4 and its answer reaches the mapper in phase
4 two slots later. The add bus is registered in that phase. The write
pointer, ``wrong_toggle`` and ``wrong_seen`` that the answer needs are
carried from the request's own context read in phase 1, together with the
requested number, so the answer needs no read of its own. Three such
request records are held, because a record lives from phase 3 of one slot
to phase 5 two slots later.

Tributaries that meet
~~~~~~~~~~~~~~~~~~~~~

The calendar and the lane step one tributary per slot each, so T_c, T_a
and T_s are often equal. The order of the accesses in the slot and the
rule that each side writes only its own fields make forwarding unneeded,
except for ``wrong_seen``, which the lane side writes and the answer
reads.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - T_c equals T_s of the same slot
     - The request reads the context in phase 1, after the lane write of
       the previous slot and before the lane read. It sees the read pointer
       before this slot's byte, so the fill is exact at that point. Until
       the answer the lane can only lower the fill, or set it to
       ``STORE_BITS`` - 16 or less at an underflow or a start, so the
       answer always has room.
   * - T_a equals T_s of the same slot
     - The lane reads the context and the store before the answer writes
       both in phase 6 (and word 1 in phase 0 of the next slot, before the
       next lane read). The lane side sees the old write pointer together
       with the old store word, and takes the new byte at its next visit.
   * - T_a and the visit that requested it
     - Nothing but the answer writes the write pointer and
       ``wrong_toggle``, so the values carried from the request are
       current.
   * - T_a equals T_s of a V1 byte in slot s, s + 1 or s + 2, where s is
       the slot of the request
     - The lane side rewrites ``wrong_seen`` after the request read it.
       The answer takes the lane side's new value, as described below.

The design relies on the calendar never naming a tributary twice within
three slots, which holds while it steps through 0 to N-1.

A request record of slot s holds ``wrong_seen`` as read in phase 1 of slot
s. The lane bytes of slots s, s + 1 and s + 2 read the context in phase 2,
after that read and before the answer's write in phase 6 of slot s + 2. At
a V1 byte the lane side has its new ``wrong_seen`` from phase 5 of the same
slot. In phase 5 of every slot the two younger records take it when their
tributary equals T_s, and the answer checked in that phase uses it in place
of its record's copy. The rewrite of slot s + 2 reaches the SRAM only in
phase 0 of slot s + 3, after the answer's write, but its V1 read has
already closed the multiframe, so the answer must take the new value to be
counted in the next multiframe. Because only answers write
``wrong_toggle``, and the calendar names no tributary twice within three
slots, the forwarded value always equals the ``wrong_toggle`` in the
record.

Requests and answers
~~~~~~~~~~~~~~~~~~~~

The mapper decides in phase 3 and requests a byte for T_c (``add_req``
high for one cycle in phase 4, ``add_req_num`` = T_c) when ``cal_valid``
was high in phase 1, the tributary is add-enabled or still active, and the
fill is at most ``STORE_BITS`` - 8. An active tributary whose enable was cleared keeps
requesting until its next V1 byte, so its last multiframe does not run
dry.

.. list-table::
   :header-rows: 1

   * - Answer in phase 4
     - Action
   * - ``add_valid`` low
     - None. The framer bank had no byte.
   * - ``add_valid`` high, a request was made and ``add_num`` matches it
     - ``add_data`` is written at the write pointer (bit 7 first), and
       the write pointer advances by 8.
   * - ``add_valid`` high, ``add_num`` differs or no request was made
     - Discarded, and ``wrong_toggle`` of T_a is set to the inverse of its
       ``wrong_seen``.
   * - ``add_valid`` high in any phase but 4
     - Discarded, and ``wrong_toggle`` of T_a of the next answer phase is
       set to the inverse of its ``wrong_seen``.

A discarded answer is counted only when the calendar visited T_a two
slots before, that is when a tributary exists to charge it to. Answers are
ignored until ``map_ready`` is set. The rows combine: when an answer off
phase 4 is followed by a matching answer in the next answer phase, the
byte is written and the flag is set, so that multiframe is counted.

Because a request is made only with room for its byte, and only the lane
side moves the read pointer, the add store never overflows. The tributary
side therefore owns no slip flag.

Lane side
~~~~~~~~~

With pointer 0 the VC-12 or VT1.5 SPE starts at the byte after V2, so its
sub-frames 1, 2 and 3 fill frames 1, 2 and 3 of the TU multiframe and
sub-frame 4 fills frame 0. For every TU byte the lane side decides the
number k of payload bits that it carries.

.. list-table::
   :header-rows: 1

   * - TU index
     - Frame
     - TU-12 byte
     - VT1.5 byte
     - k
   * - 0
     - 0
     - V1 = 0x68
     - V1 = 0x6C
     - 0
   * - 0
     - 1, 2, 3
     - V2, V3, V4 = 0x00
     - V2, V3, V4 = 0x00
     - 0
   * - 1
     - 1
     - V5
     - V5
     - 0
   * - 1
     - 2, 3, 0
     - J2, N2, K4 = 0x00
     - J2, Z6, Z7 = 0x00
     - 0
   * - 2
     - 1
     - R = 0x00
     - RRRRRRIR
     - 0 (TU-12), 1 (VT1.5)
   * - 2
     - 2, 3
     - C1 C2 OOOORR
     - C1 C2 OOOOIR
     - 0 (TU-12), 1 (VT1.5)
   * - 2
     - 0
     - C1 C2 RRRRR S1
     - C1 C2 RRR S1 S2 R
     - S1 and S2 bits that carry data
   * - 3
     - 0
     - S2 DDDDDDD
     - D
     - 7 when S2 is stuff, else 8 (TU-12), 8 (VT1.5)
   * - 3 to 34 (TU-12), 3 to 26 (VT1.5)
     - any
     - D
     - D
     - 8
   * - 35
     - any
     - R = 0x00
     -
     - 0

The bits of a byte are taken from the store at the read pointer and
placed in transmission order, bit 1 (``map_byte[7]``) first. C1 is 0 when
the decision is one more bit and 1 otherwise, and C2 is 1 when the
decision is one fewer bit and 0 otherwise. S1 carries data only for one
more bit, and S2 carries data except for one fewer bit. V5 is
``{bip, 000100}``: the accumulated BIP-2, REI and RFI zero, signal label
010 and RDI zero.

The lane side works on T_s in these steps:

* Phase 2: read the context and the store word, select the add enable of
  T_s.
* Phase 3: decode the role of the byte from frame, index and mode.
* Phase 4: work out the activity, k, the fill and the take pointer.
* Phase 5: extract eight bits at the take pointer, assemble the byte into
  ``map_byte`` and advance the read pointer by k. ``map_hit`` and
  ``map_byte`` hold from phase 6 until phase 5 of the next slot.
* Phase 6: fold ``map_byte`` into ``bip``.
* Phase 0 of the next slot: write the lane fields back.

Every byte after the V bytes, V5 included, is folded into ``bip``. At V5
the value sent is the accumulated one, and the accumulator restarts with
V5 itself.

Activity
~~~~~~~~

At a V1 byte the tributary becomes active when its ``cfg_add_en`` bit and
``cfg_lane_enable`` are both set, and inactive otherwise. Between V1 bytes
it stays as it is, unless ``cfg_lane_enable`` falls, which ends
replacement at once. A tributary that becomes active clears ``bip`` and
``decision``, and starts from the bits that requests gathered before the
V1 byte, topped up with filler bits when they are too few (see Start
fill). The first V5 after activation covers only the bytes sent since V1,
so the far end can count a BIP-2 error there.

``map_hit`` is set for every byte of an active tributary, its V1 byte
included. While ``cfg_lane_enable`` is low nothing is replaced, and no
request is made because the calendar is not valid. The store keeps its
bits, so the stream goes on from them when the tributary is active again,
after filler bits if fewer than ``STORE_BITS`` - 16 are left.

S1/S2 decision
~~~~~~~~~~~~~~

The VC multiframe starts at V5, and its C bits are sent in frames 2, 3 and
0, so the lane side decides at each V5 byte from the fill before that byte:

.. list-table::
   :header-rows: 1

   * - Fill at V5
     - Decision
     - C1, C2
     - Payload bits (E1, DS1)
   * - ``STORE_BITS`` - 8 or more
     - one more bit
     - 000, 000
     - 1,025, 773
   * - ``STORE_BITS`` - 16 to ``STORE_BITS`` - 9
     - nominal
     - 111, 000
     - 1,024, 772
   * - below ``STORE_BITS`` - 16
     - one fewer bit
     - 111, 111
     - 1,023, 771

When the framer bank holds bytes in hand, every calendar visit tops the
store up, so the fill at V5 is within 8 bits of full and the mapper sends
one more bit until the framer's backlog is gone. When the framer is slow,
the fill drifts down until the decision sends one fewer bit.

The store depth follows from this rule. Through the 32 data bytes of a
TU-12 sub-frame the lane takes 8 bits per TU byte while an E1 supplies
about 7.1, so the fill falls by about 29 bits from its peak after the
overhead bytes. Requests add whole bytes at most one calendar round late,
which costs another 8 bits. With the lower threshold 16 bits below full,
the store needs at least 16 + 29 + 8 = 53 bits, so 56 is the floor. The
VT1.5 sub-frame of 24 data bytes falls by about 20 bits and fits within
the same depth. The margin assumes that the framer bank answers every
request for which it holds a byte. Each request that it leaves unanswered
although it has a byte costs another 8 bits, which only a deeper store
absorbs.

Underflow
~~~~~~~~~

When the fill is below the k bits that a byte needs, the store is
re-centred. The byte is taken from ``STORE_BITS`` - 16 bits before the
write pointer instead of from the read pointer, and the read pointer then
stands at that point plus k. The stream repeats those bits once, the bits
that the store had are sent after them, and the fill starts again just
below the lower threshold of the decision. While the framer bank supplies nothing,
the same stretch of bits is repeated again and again. The ``slip`` field is
set, and stays set until the next V1 byte.

Start fill
~~~~~~~~~~

Requests start at the first calendar visit after ``cfg_add_en`` is set,
before the tributary is active, and fill the store towards
``STORE_BITS``. The enable takes effect at the tributary's next V1 byte
however close to it the write came, so the store may still be short
there.

At the V1 byte at which a tributary becomes active, a fill of
``STORE_BITS`` - 16 or more is kept, and the gathered bits are sent
first. A lower fill is raised to ``STORE_BITS`` - 16: the take pointer is
``STORE_BITS`` - 16 bits before the write pointer, as at an underflow, so
the tributary sends ``STORE_BITS`` - 16 minus the fill of filler bits
(whatever the store holds there: zero after the sweep, or bits of an
earlier activation) and then the gathered bits in order. The stream
starts here, or starts again after ``cfg_lane_enable`` fell, so there is
no running stream to slip: ``slip`` stays clear and nothing is counted.

The fill must start near the decision thresholds, because the framer bank
supplies bits at the tributary's own rate and the decision can take at
most one bit per multiframe off the lane's demand. A tributary that
started nearly empty would stay nearly empty for tens of multiframes, and
underflow there whenever the framer bank had no byte at a visit.

At 96 bits the store needs ten answered requests for ``STORE_BITS`` - 16
bits. The framer bank answers at most once per calendar round (3.2 us
TU-12, 4.3 us VT1.5), and without bytes in hand only at its tributary's
rate (80 bits in 39.1 us for E1, 51.8 us for DS1). An enable written 60
us or more before the tributary's V1 byte, with the framer bank answering
each request for which it holds a byte, therefore starts without filler.

Events
~~~~~~

At a V1 byte the lane side closes the tributary's multiframe and
reports it in phase 2 of the next slot, for one cycle:

.. list-table::
   :header-rows: 1

   * - Output
     - Set when
   * - ``map_evt_valid``
     - The tributary was active until this V1 byte, or becomes active at
       it
   * - ``map_evt_slip``
     - ``slip`` is set
   * - ``map_evt_wrong``
     - ``wrong_toggle`` differs from ``wrong_seen``

At every V1 byte, active or not, ``slip`` is cleared and ``wrong_seen``
takes the value of ``wrong_toggle`` read in phase 2. A discarded answer
whose write comes after that read is counted in the next multiframe.
Because a discarded answer sets ``wrong_toggle`` rather than inverting it,
any number of discarded answers in one multiframe count exactly one
errored multiframe, and a lasting fault counts every multiframe.
Answers discarded in the multiframe before a tributary becomes active
are reported at the V1 byte that activates it, and earlier ones are not
counted. A multiframe that ends while
``cfg_lane_enable`` is low is not reported. Outside phase 2 the three
outputs are low.

Sweep after reset
~~~~~~~~~~~~~~~~~

After reset the mapper writes zero to every word of both SRAMs, one word
of each per cycle in every phase, so the sweep takes 256 cycles. All
pointers, flags and accumulators start at zero. ``map_ready`` is set when
the sweep ends. Before then the lane side replaces nothing and the
tributary side ignores the add bus, and the calendar is not valid.
