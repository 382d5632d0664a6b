Drop path
---------

The drop path takes each tributary out of the lane and sends its payload
bits on the drop bus. The slot sequencer names the tributary T_s and its TU
position for every lane byte. The demapper follows the TU pointer of T_s,
finds the payload bits of the byte and merges them into the drop store of
T_s. The calendar names one tributary T_c per slot, and the desynchronizer
sends one byte of T_c when its leak accumulator is due. Both sides keep
their state in the drop context SRAM, two words per tributary, and meet
only through its fields and through the drop store.

Slot sequencer
~~~~~~~~~~~~~~

The sequencer registers the lane byte at the end of phase 0 and decides in
phase 1, so the ``seq_*`` signals change at the end of phase 1 and hold
until the end of phase 1 of the next slot. A slot without a strobe in phase
0 gives ``seq_tu`` low. The sequencer counts frame positions after the
interface document (Frame position, Tributary positions, Multiframe). It
keeps one position tracker for the VC-4 in TU-12 mode and one for each
STS-1 SPE in VT1.5 mode. Each tracker holds the row and column of the next
byte of its SPE, the sub-counters of the tributary column and the frame of
the multiframe. A byte with ``j1`` high is row 0, column 0 of its SPE. It
moves the frame to 0 when ``v1`` is high and to the next frame otherwise.

The tracker derives the tributary number and TU byte index of its next
byte in the phases after its update, so the decision in phase 1 is a
choice between registered values.

.. list-table::
   :header-rows: 1

   * - Mode
     - Tributary column
     - Sub-counters, first to last
     - T_s
     - TU byte index
   * - TU-12
     - VC-4 columns 9 to 260
     - K (3), L (7), M (3), q (4)
     - 21K + 3L + M
     - 4r + q
   * - VT1.5
     - STS-1 columns except 0, 29 and 58
     - G (7), V (4), q (3)
     - 28s + 4G + V
     - 3r + q

The sub-counters restart at the first tributary column of every row. In
VT1.5 mode the STS-1 number s of a byte comes from a count of lane bytes
modulo 3, which restarts at 0 on a byte with ``spe`` high after a run of
exactly nine bytes with ``spe`` low. The count runs through bytes with
``spe`` low, because an STS-3 row is 270 bytes and keeps the interleave
across pointer justifications. After reset no byte is given to an STS-1
until the count has restarted once, so a J1 byte never starts the wrong
tracker.

``seq_tu`` is high for a byte with ``spe`` high and ``j1`` low in a
tributary column of an SPE whose multiframe phase is known. The phase is
known from the first ``j1`` byte with ``v1`` high after reset.

Loss of multiframe
~~~~~~~~~~~~~~~~~~

Each tracker compares bits 7 and 8 of the H4 byte (row 5, column 0) with the
value that its frame expects (01, 10, 11 and 00 for frames 0 to 3). A
disagreement sets the tracker's LOM flag and clears its count of agreeing
frames. Four agreeing H4 bytes in a row clear the flag. No H4 byte is
checked before the phase is known. ``evt_lom`` is a registered OR of the
flags of the trackers in use.

Calendar
~~~~~~~~

The calendar steps ``cal_trib`` at the end of phase 6 of every slot that
opened with a strobe, from 0 to N - 1 and back to 0 (N = 63 in TU-12 mode,
84 in VT1.5 mode). It restarts at 0 on reset. ``cal_valid`` is registered
at the same edge from the lane enable and ``cfg_ready``, so an enable
change takes effect at the next slot. At the end of a slot without a
strobe ``cal_trib`` holds and ``cal_valid`` goes low, so the next visit
after a stop is made to the tributary after the last one visited.

The partition registers ``cfg_lane_mode`` and ``cfg_lane_enable`` once at
its boundary. Every unit, the mapper included, gets these registered copies,
one cycle after the ports, so all units see a change in the same cycle.

Drop context
~~~~~~~~~~~~

The drop context SRAM holds word A of tributary t at address t and word B
at address 128 + t. Word A belongs to the demapper. In word B the demapper
owns the write pointer, the activity fields and ``slip_seen``, and the
desynchronizer owns the rest. Each side writes only its own fields through the bit mask.
After reset every bit is 0, which is the start state of every field.

.. list-table:: Word A
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``state``
     - Pointer state: 0 LOP (also the start state), 1 NORM, 2 AIS
   * - 9:2
     - ``pointer``
     - Active pointer, 0 to 139 or 0 to 103
   * - 11:10
     - ``v1_kind``
     - Kind of the V1 byte, held until V2 and cleared there: 0 other NDF, 1
       NDF normal, 2 NDF enabled, 3 all ones
   * - 13:12
     - ``v1_value``
     - Pointer bits 9 and 8 from the V1 byte
   * - 16:14
     - ``ndf_count``
     - NDF enabled with a value in range in a row, up to 7
   * - 24:17
     - ``candidate``
     - Last new pointer value
   * - 26:25
     - ``candidate_count``
     - Times in a row that ``candidate`` was received since the last change
       of state, up to 3
   * - 29:27
     - ``invalid_count``
     - Invalid pointers in a row since the last change of state, up to 7
   * - 31:30
     - ``ais_count``
     - All-ones pointers in a row since the last change of state, up to 3
   * - 33:32
     - ``settled``
     - Multiframes since the last pointer change, up to 3
   * - 34
     - ``increment``
     - The byte after V3 is stuff in this multiframe (from V2 to V1)
   * - 35
     - ``decrement``
     - V3 carries VC data in this multiframe (from V2 to V1)
   * - 37:36
     - ``base_subframe``
     - Sub-frame of the base position
   * - 43:38
     - ``base_column``
     - Byte within its sub-frame of the base position
   * - 45:44
     - ``bip``
     - BIP-2 accumulator, bit 1 over bits 1, 3, 5, 7
   * - 46
     - ``synced``
     - A V5 byte has passed since the pointer was acquired
   * - 48:47
     - ``c1_votes``
     - C1 bits of sub-frames 2 and 3
   * - 51:49
     - ``c2_votes``
     - C2 bits of sub-frames 2, 3 and 4
   * - 52
     - ``active``
     - The tributary is dropped
   * - 54:53
     - ``epoch``
     - Lane enable epoch at the V1 byte that set ``active``
   * - 57:55
     - ``event_bip``
     - BIP-2 errors of every check since the last event record, up to 7
   * - 58
     - ``event_increment``
     - Pointer increment
   * - 59
     - ``event_decrement``
     - Pointer decrement
   * - 60
     - ``event_ndf``
     - New pointer by NDF
   * - 61
     - ``event_lop``
     - LOP entry
   * - 62
     - ``event_ais``
     - AIS entry
   * - 63
     - ``event_overflow``
     - The drop store overflowed

.. list-table:: Word B
   :header-rows: 1

   * - Bits
     - Field
     - Owner
     - Meaning
   * - 7:0
     - ``write_pointer``
     - demapper
     - Next store bit to write, 0 to 2 x STORE_BITS - 1
   * - 8
     - ``active``
     - demapper
     - Copy of word A ``active``
   * - 10:9
     - ``epoch``
     - demapper
     - Copy of word A ``epoch``
   * - 18:11
     - ``read_pointer``
     - desynchronizer
     - Next store bit to send, 0 to 2 x STORE_BITS - 1
   * - 38:19
     - ``credit``
     - desynchronizer
     - Leak accumulator, bits owed to the drop bus with 16 fraction bits
   * - 39
     - ``running``
     - desynchronizer
     - The store has reached its centre since the desynchronizer last
       restarted the tributary
   * - 40
     - ``slip_toggle``
     - desynchronizer
     - Set to the inverse of ``slip_seen`` at each underflow
   * - 41
     - ``slip_seen``
     - demapper
     - Copy of ``slip_toggle`` at the last event record
   * - 43:42
     - ``visit_epoch``
     - desynchronizer
     - Lane enable epoch at the desynchronizer's last visit

The pointers count modulo 2 x STORE_BITS, so the fill (write pointer minus
read pointer, modulo 2 x STORE_BITS) tells a full store from an empty one.
A pointer p addresses store bit p modulo STORE_BITS.

Slot schedule
~~~~~~~~~~~~~

Every access of the two drop SRAMs has a fixed slot phase. An access
presented in phase n is sampled at the end of phase n, and its read data is
in the wrapper's register from phase n + 2. The lane side works on the byte
of the current slot, T_s(k). The tributary side reads in slot k for the
visit of T_c(k) and finishes it in slot k + 1.

.. list-table:: Drop context
   :header-rows: 1

   * - Phase
     - Access
     - Data used in
   * - 0
     - write word B, T_s(k - 1), demapper fields
     -
   * - 1
     - write word A, T_s(k - 1)
     -
   * - 2
     - read word A, T_s(k)
     - phase 4
   * - 3
     - read word B, T_s(k)
     - phase 5
   * - 4
     - write word B, T_c(k - 1), desynchronizer fields
     -
   * - 5
     - read word B, T_c(k)
     - phase 0 of slot k + 1
   * - 6
     - none
     -

.. list-table:: Drop store
   :header-rows: 1

   * - Phase
     - Access
   * - 0
     - write word 0 (address t), T_s(k - 1)
   * - 1
     - write word 1 (address 128 + t), T_s(k - 1), only above 64 bits
   * - 2
     - read word 0, T_c(k - 1)
   * - 3
     - read word 1, T_c(k - 1), only above 64 bits
   * - 4 to 6
     - none

The lane side thus reads in phases 2 and 3 and writes in phases 0 and 1 of
the next slot. It locates the byte in the VC and classifies the pointer
word in phase 4, decodes the byte's role and decides the pointer in phase
5, sets the base position in phase 6 and assembles word A in phase 0, so
no path carries more than one of these steps. The BIP-2 sum for
``event_bip`` is formed and limited in phase 5 as well, so the assembly
only selects it. The tributary side reads
word B in phase 5 and writes it in phase 4 of the next slot. One tributary never has two lane bytes within 63
slots, and the calendar never repeats within N slots, so neither side meets
itself. The two sides meet whenever T_s and T_c are equal, which happens in
whole rows because the offset between them moves by 18 slots per row. The
accesses are then served in the order lane side of slot k, tributary side
of slot k, lane side of slot k + 1, and two forwarding paths make the order
exact:

* The desynchronizer takes ``write_pointer``, ``active``, ``epoch`` and
  ``slip_seen`` from the demapper's word B write register when T_s(k) =
  T_c(k). It reads them
  in phase 0 of slot k + 1, the cycle in which that register is written.
  A visit that finds ``visit_epoch`` old takes ``write_pointer`` from its
  own read instead (Desynchronizer, below).
* The demapper takes ``read_pointer`` and ``slip_toggle`` from the
  desynchronizer's word B write register when T_c(k - 1) = T_s(k). It reads
  them in phase 5, one cycle after that write. Without that write and with
  ``visit_epoch`` old, it takes its own ``write_pointer`` as the read
  pointer instead (Demapper, below).

A visit reads the store in phases 2 and 3 of slot k + 1, after the store
writes of every lane byte whose write pointer it has taken, so a bit counts
as written only after the SRAM write of its word.

Demapper
~~~~~~~~

The demapper handles each byte with ``seq_tu`` high while ``cfg_ready`` is
high, whether or not the lane is enabled, so a tributary's pointer is
already known when you enable the lane. It finds the VC position of each
byte, as sub-frame and byte within it (35 bytes per sub-frame in TU-12
mode, 26 in VT1.5 mode), from the byte's own TU position. A byte that never
arrives, as in an SPE cut short by an early ``j1``, therefore moves no
later byte.

At every V2 byte the demapper stores in word A the base position, which is
the VC position of the byte after V2 (TU byte 1 of the V2 frame) under the
pointer that applies after V2, together with the justification of this
multiframe. A byte of
frame f (0 for the V1 frame) at TU byte index i then lies
n x ((f + 3) mod 4) + i - 1 bytes after the base position, modulo the VC
size, where n is the sub-frame size. From V3 on, a decrement adds one byte
and an increment takes one off. At the V1 byte the demapper moves the base
position by the justification (one byte later for a decrement, one earlier
for an increment) and clears ``increment`` and ``decrement``. The bytes of
the V1 frame, which come after V3 of the previous multiframe, therefore keep
their positions, and a multiframe whose V2 byte is lost takes the positions
of the pointer that the justification left, with no justification of its
own. The V bytes are not VC bytes, except V3 in a multiframe with a
decrement. The byte after V3 in a multiframe with an increment is stuff and
is not a VC byte either.

The pointer interpreter runs at the V2 byte on the pointer word of V1 and
V2. Its states and transitions are those of the interface document (TU
pointer and VC byte positions), with these choices:

* Every pointer that is neither normal, an accepted increment or
  decrement, NDF enabled with a value in range, all ones, nor the third
  equal new value counts as invalid. The eighth invalid pointer in a row
  enters LOP. An all-ones pointer is not counted as invalid.
* An increment or decrement is accepted in NORM when three or more
  multiframes separate it from the last pointer change, so changes in
  multiframes m and m + 3 are both accepted. It moves the active pointer
  for the next multiframe and applies its justification in this one.
* NDF enabled with a value in range is counted in every state, even when
  the value equals the active pointer, except when it enters LOP.
* The eighth NDF enabled in a row that finds the tributary in NORM enters
  LOP and leaves the pointer as it was. The run goes on counting, so in a
  longer run each NDF enabled that finds the tributary in NORM enters LOP
  again, and each that finds it in LOP takes it back to NORM with its value.
  A source that sends nothing but NDF enabled thus moves the tributary
  between NORM and LOP at every multiframe.
* The start state is LOP without an entry event, so a tributary's drop
  waits for three equal pointers (or one NDF).
* A pointer word whose V1 byte was lost counts as invalid, because it is
  none of the pointers that ITU-T G.783, annex D, defines. ``v1_kind`` is
  cleared at every V2 byte for this, so that V2 never meets the V1 fields of
  the multiframe before. A multiframe whose V2 byte is lost counts no
  pointer and leaves every run as it was.

The payload bits of each VC byte follow the sub-frame tables of the
interface document. S1 is data when at least two of the three C1 bits are
0, and S2 likewise from C2. A byte gives 0, 1, 2, 7 or 8 bits, which are
rotated to the write pointer and written through the bit mask, without a
read of the store.

The BIP-2 accumulator covers every VC byte from one V5 to the byte before
the next, V3 included when a decrement fills it with VC data. At V5 the
demapper compares the accumulator with bits 1 and 2 of V5 and adds the
number of bits that differ to ``event_bip``, when ``synced`` is set. The
sum holds at 7. A tributary can pass two V5 bytes between two event
records, when a decrement puts 141 VC bytes between two V1 bytes (TU-12
pointer 105 to 104, or VT1.5 pointer 78 to 77), so a record carries at
most 4 errors. V5 then starts the next accumulation and sets ``synced``. A V2 byte
that leaves the state other than NORM, or that finds it other than NORM,
clears ``synced``, and so does a byte while the lane is disabled. A new
pointer in NORM (by NDF or by three equal values) keeps it, so the BIP-2
of the VC that the new pointer cuts is still checked.

A tributary is dropped (``active`` set) from a V1 byte at which its state is
NORM and ``cfg_lane_enable`` is high. It stays dropped while the state stays
NORM, the enable stays high and ``epoch`` equals the lane's enable epoch,
a two-bit count of the rising edges of ``cfg_lane_enable`` that counts a rise from its own cycle. The epoch
stops a tributary whose bytes did not pass while the enable was low from
carrying on after the enable rises again. Payload bits are written only
while ``synced`` is set as well, which gives the start of the drop in the
interface document (TU pointer and VC byte positions). A tributary that is
not dropped writes no bits. Pointer events and BIP-2 errors are collected
only while ``cfg_lane_enable`` is high.

The demapper also detects overflow. When the fill plus the byte's bits
would exceed STORE_BITS, it drops the byte's bits, moves the write pointer
to the read pointer plus the centre C, so bits are lost once, and sets
``event_overflow``. The fill here takes the read pointer from the
forwarding described above, so it is exact. Until a tributary's first
visit after a rise of the enable, word B still holds the read pointer of
before the fall. That visit restarts the store at the write pointer from
before the lane byte of its slot, even when it is read in the slot of a
byte and so comes after that byte. While ``visit_epoch`` is old, the fill
therefore counts as 0, and the byte is written from its own write pointer
and never taken for an overflow.

Desynchronizer
~~~~~~~~~~~~~~

At each visit with ``cal_valid`` high the desynchronizer reads word B of
T_c, acts on the fill and writes the lane's enable epoch into
``visit_epoch``. An epoch is old when it differs from the lane's enable
epoch as the visit's word B arrives in phase 0.

.. list-table::
   :header-rows: 1

   * - Condition
     - Action
   * - Not dropped (``active`` low, ``epoch`` old or ``visit_epoch`` old)
     - Restart: the read pointer is set to the write pointer, ``credit``
       and ``running`` are cleared. With ``visit_epoch`` old the write
       pointer is that of the word B read, before the lane byte of the slot.
   * - Dropped, ``running`` low
     - ``running`` set once the fill reaches C
   * - Dropped, ``running`` high
     - ``credit`` updated. When it reaches 8 bits, one byte is sent and 8
       bits are taken from ``credit``.
   * - Byte due, fill below 8
     - Underflow: the read pointer is set to the write pointer minus C, so
       bits are repeated once, ``slip_toggle`` is set to the inverse of
       ``slip_seen``, and the byte is sent from there

No visit is made while the enable is low, so word B keeps the read pointer,
``credit`` and ``running`` of before the fall until the tributary's first
visit after the rise. That visit finds ``visit_epoch`` old and restarts the
tributary, even where its V1 byte has already set ``active`` with the new
epoch, so no bit stored before the fall is sent. The calendar reaches every
tributary within N slots of the rise, but not in the slot of the rise,
because ``cal_valid`` is registered at the end of the slot before. The first
payload bits of the new epoch come with the byte after the V1 byte at the
earliest, N or more slots after the rise. That byte can meet the first
visit only in its own slot, where the V1 byte passed in the slot of the
rise and that slot is the tributary's calendar slot. The restart takes the
write pointer from the word B read, which comes before the demapper's write
of that byte, so it discards no bit of the new epoch in any alignment. The
demapper checks that byte against an empty store (Demapper, above), so the
store then holds that byte's bits and nothing stored before the fall.

Both epochs have two bits, so four rises of the enable between two visits
of a tributary look like none to it. The tributary carries on as if the
enable had stayed high only where none of its bytes passed between the
first fall and that visit. A byte that passes while the enable is high
between the first and the fourth rise carries an old epoch and clears
``active``, so the drop stops until the next V1 byte. Where a byte passed
while the enable was low and the V1 byte comes before the visit, the drop
resumes from the bits stored before the fall. The interface document rules
out both cases by asking you to keep ``ENABLE`` high for N slots after each
rise.

The leak accumulator is a first-order loop around the fill. At every visit

  credit = credit + NOMINAL + (fill - C) x 2^12

in units of 2^-16 bit, limited to 0 and 2^20 - 1. NOMINAL is the mean
number of bits per visit at the nominal rate, 1024 x 63 / 9720 bits for E1
and 772 x 84 / 9720 bits for DS1 (434,965 and 437,230 in these units). The
fill term gives the loop a time constant of 16 visits (52 us for E1, 69 us
for DS1). It spreads every one-bit justification and every eight-bit
pointer step over about one frame and passes on only the average of the
sub-frame pattern, so ``drop_valid`` is gapped at the tributary's own rate.
The byte of the visit of T_c(k) leaves in phase 6 of slot k + 1 with
``drop_num`` = T_c(k), at most one byte per slot.

The loop gain and the store depth below were chosen with a bit-level
model of one tributary, written in Python while this section was written
and not kept in the repository. It covered every fourth (TU-12) or fifth
(VT1.5) tributary number, every third pointer value, two alignments each
of the VC-4 and of the calendar, and a justification every third
multiframe in either direction, over 40 multiframes. The dropped bits
stayed within 18.1 bits (TU-12) and 14.7 bits (VT1.5) peak to peak of a
straight line between pointer steps, and within 24.7 bits with a pointer
step every eighth multiframe, inside the 32 bits that the interface
promises. The testbench must confirm these figures on the RTL.

Pointer steps
~~~~~~~~~~~~~

A TU pointer increment sends a stuff byte in place of the VC byte after V3,
and a decrement carries a VC byte in V3, so every step moves the VC by one
byte in either mode. One VC byte holds 1024 / 140 = 7.3 bits of an E1 and
772 / 104 = 7.4 bits of a DS1 on average, and the payload after the step
arrives that much later or earlier. The demapper writes the bits as they
come, so the step reaches the fill at once.

The loop passes a step on to the drop bus as it passes any fill error: an
error of e bits adds e / 16 bits to the drain of each visit. A step
therefore moves the drop timing by at most 0.46 bit per visit at first, in
either mode, and the remainder decays with the time constant of 16 visits. 95%
of the step has left after 48 visits (156 us for E1, 207 us for DS1), and
all of it long before the pointer interpreter can accept the next step,
three multiframes later. A first-order loop never overshoots, so the drop
timing moves from its old phase to its new one without passing either.

Steps at a steady spacing (a VC whose rate differs from the TU's) or of
alternating direction keep the received payload within one step, peak to
peak, of a smooth clock at the tributary's mean rate, where the mean rate
includes the steps. A leak that never overshoots adds at most that step to
the swing of the dropped bits between steps. With the model's 18.1 bits
(TU-12) and 14.7 bits (VT1.5) between steps (Desynchronizer), the swing
across steps stays within 25.4 and 22.1 bits. Across pointer steps the
count of dropped bits must stay within a band 35.7 bits wide, 32 bits plus
half a step in either mode, taken as in the interface document (Drop bus)
around a straight line at the tributary's mean rate. A new pointer by NDF
is not a step and has no such bound.

Store depth
~~~~~~~~~~~

The store must hold the fill swing of the C-12 or VT1.5 SPE structure, the
byte granularity of both sides, one pointer step and the lag of the
calendar. In TU-12 mode a sub-frame brings 32 data bytes of 8 bits in 32
TU bytes, while a smooth clock at 1,024 bits per 144 TU bytes takes 7.1
bits per TU byte, so the fill rises by 28.7 bits and falls by the same over
the run of overhead and V bytes between two data runs. The writer adds 8
bits at once and the reader takes 8 bits at once at a visit, one every N
slots (6.6 bits at the mean rate). The same model gave these occupancy
ranges around C over every case listed above:

.. list-table::
   :header-rows: 1

   * - Case
     - TU-12
     - VT1.5
   * - No pointer step
     - C - 30 to C + 17
     - C - 26 to C + 15
   * - Increments
     - C - 35 to C + 17
     - C - 31 to C + 15
   * - Decrements
     - C - 30 to C + 18
     - C - 26 to C + 17

The occupancy is counted after each write and after each read. The store
overflows when it would exceed STORE_BITS and underflows when a byte is due
with fewer than 8 bits, so C must be at least 35 and STORE_BITS at least
C + 18. Two more bits are kept on each side for the cases that the model
did not sample, so C >= 37 and STORE_BITS >= C + 20. C is set to
STORE_BITS / 2 + 8 (rounded down), which gives the floor STORE_BITS = 58.
At the chosen 96, C is 56 and the margins are 21 bits below and 22 bits
above (at 64 they would be 5 and 6). TU-12 mode sets the floor, because
VT1.5 needs 6 bits less. The RTL accepts any value from 58 to 96, but a
start needs more (below). At 56 the margins would shrink to
1 bit below and 2 bits above, less than the cases the model left out may
need.

The model did not count a tributary's start, and the floor leaves no margin
for one. A tributary starts with no credit, so its first byte leaves at the
second visit after the one that sets ``running``, and until then the store
keeps every bit written since its V5 byte. In the testbench's
``start_overflow`` run (``make bench-store-floor``, 58 bits) lane 1 is
enabled in the frame before a decrement of tributary 7, whose pointer (26)
puts its V5 byte 8 bytes before V3, and a cut SPE brings the last byte before
V3 and V3 to one visit. The store then held 64 bits (C + 27) when V3 was
written, and it overflowed. With the two bits of margin kept above, a fill of
C + 27 needs STORE_BITS >= C + 29, which gives a floor of 73 bits. Starts
without a cut SPE reached C + 21 at 58 bits (exactly full) and C + 23 at 96
bits in the ``workload`` run, and would need 61 and 65 bits with the same
margin. At the chosen 96 bits the start of ``start_overflow`` leaves 32 bits
free. Below 73 bits a start that meets a cut SPE before a decrement can
therefore lose bits once, which ``DROP_SLIP`` counts, so choose 73 bits or
more where that is not acceptable.

The model sampled no SPE cut short by an early ``j1``. Such a cut can end a
tributary's frame just after one run of bytes without payload and bring the
next run after only a few payload bytes, so the fill falls below the trough
of the table. The ranges above and the two bits of margin therefore do not
cover the underflow side after a cut SPE, and the store may underflow once
there, which ``DROP_SLIP`` counts (interface document, Drop bus). No depth is
derived at which this cannot happen.

Above 64 bits, store word 0 of
tributary t at address t holds bits 0 to 63 and word 1 at 128 + t holds the
rest.

Overflow bound
~~~~~~~~~~~~~~

No input that a lane can carry fills the store beyond C + 37 bits, so at 96
bits the demapper's overflow is never reached. Two facts bound the fill:

* At a visit of a running tributary whose fill is C + 22 or more, the
  accumulator gains at least NOMINAL + 22 x 2^12, which is 525,077 units for
  E1 and 527,342 for DS1. That is more than the 2^19 units of a byte, and
  ``credit`` is never negative, so a byte leaves at every such visit.
* The bytes of one tributary are at least N lane bytes apart (TU-12 bytes
  63 or 72, VT1.5 bytes 84 or more), and each carries at most 8 payload
  bits, so at most 8 bits arrive between two visits of the tributary.

A fill of C + 29 or less at one visit therefore leaves C + 21 or less after
it and C + 29 or less at the next, and a write never takes the fill above
C + 29. A tributary starts running at C to C + 8, or up to C + 16 where a cut
SPE brings two of its bytes to one visit, and an underflow leaves
C - 8, so the bound holds from the start. The rate offset, the C bits and
the TU pointer steps only decide which of the bytes carry payload, and an
SPE held back only lengthens a gap.

Only an SPE that is cut short, by a ``j1`` byte that comes early (a new
AU-4 or STS-1 pointer by NDF), brings two bytes of one tributary closer
than N lane bytes. The second is the tributary's next V byte, which carries
payload only as V3 in a multiframe with a decrement, so that interval
brings at most 16 bits and the fill can reach C + 37 once. The fill then
falls back below C + 22 within a few visits, long before the tributary's
next decrement, which the pointer interpreter accepts only three
multiframes later.

At 96 bits the bound is 93 bits (85 without a cut SPE), so ``event_overflow``
is never set. The check is kept for the smaller depths that ``STORE_BITS``
allows. Below 89 bits a cut SPE before a decrement's V3 byte can exceed the
store, and below 73 bits steady traffic can. There the check keeps the write
pointer from overtaking the read pointer and counts the lost bits into
``DROP_SLIP``. The testbench's ``overflow`` run (``make bench-store-floor``)
aims a cut SPE at a decrement's V3 byte in steady traffic at 58 bits, where
the fill with V3 reached only 56 bits. The ``start_overflow`` run aims the
same cut at a tributary's start and sets ``event_overflow`` at 64 bits (see
Store depth).

Event record
~~~~~~~~~~~~

At every V1 byte of T_s with ``cfg_ready`` high the partition sends one
event record, in phase 3 of the following slot only. The drop-side fields
come from word A and word B of the V1 byte's reads and describe the
multiframe that the V1 byte closes. The demapper clears the event fields
in its word A write and copies ``slip_toggle`` into ``slip_seen`` in its
word B write of the same byte. The add-side fields come from ``map_evt_*`` in phase 2 of the same
slot.

.. list-table::
   :header-rows: 1

   * - Port
     - Source
   * - ``evt_valid``
     - V1 byte of T_s, or ``map_evt_valid``
   * - ``evt_trib``
     - T_s
   * - ``evt_bip``, ``evt_ptr_inc``, ``evt_ptr_dec``, ``evt_ndf``,
       ``evt_lop``, ``evt_ais``
     - Event fields of word A
   * - ``evt_drop_slip``
     - ``event_overflow``, or ``slip_toggle`` differs from ``slip_seen``
   * - ``evt_add_slip``, ``evt_wrong_num``
     - ``map_evt_slip`` and ``map_evt_wrong``, when ``map_evt_valid`` is
       high

The underflow flag keeps the name ``slip_toggle``, but an underflow sets
it to the inverse of ``slip_seen`` and never inverts it. Any number of
underflows between two records thus leave the two fields different and
count one errored multiframe, and in a lasting fault every multiframe is
counted. An underflow in the visit that shares a slot with the V1 byte is
reported in the next record, because that visit reads the new
``slip_seen`` through the forwarding path. No event is lost or reported
twice, because the difference stays until a record has taken it.

Sweep
~~~~~

After every release of ``rst_core_n`` the drop path writes zero to all 256
words of both drop SRAMs, one word of each SRAM in every cycle, which takes
256 cycles. The SRAM accesses of the slot schedule start after the sweep.
``cfg_ready`` rises when both this sweep and the mapper's have ended, and
until then the demapper and the desynchronizer accept nothing, because
``cal_valid`` and the demapper both wait for it. The slot timer and the
slot sequencer, with its trackers and LOM flags, do not wait.
