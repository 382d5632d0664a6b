Reference model
===============

The reference model is a Python 3 package in ``model/`` that needs only the
standard library. It maps asynchronous E1 and DS1 tributaries into TU-12 and
VT1.5, builds STM-1 and STS-3 lanes from them, and demaps the lanes again
with the rules of the interface document. It works at the level of lane
bytes and multiframes. It has no notion of the seven-cycle slot, the
calendar phases or the SRAM schedule.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``structure.py``
     - VC-4, TUG-3, TUG-2 and TU-12 byte positions, STS-1, VT group and
       VT1.5 byte positions, and tributary numbering
   * - ``mapping.py``
     - PRBS-15 sources at a rate offset, C-12 and VT1.5 SPE contents, S1/S2
       justification from the source fill, V5 with BIP-2, V1/V2 with NDF,
       increments (stuff after V3) and decrements (data in V3)
   * - ``pointer.py``
     - TU pointer interpreter with the NORM, AIS and LOP states of ITU-T
       G.783, annex D
   * - ``demapping.py``
     - VC positions from the TU position, the pointer and the
       justification, payload extraction with C-bit majority, BIP-2 check
       and event counts per lane multiframe
   * - ``lane.py``
     - STM-1 lane with a fixed AU-4 pointer, J1, ``v1`` and H4, STS-3 lane
       with three STS-1 SPEs, and a lane parser that follows ``spe``,
       ``j1`` and ``v1``
   * - ``desync.py``
     - Fill swing, elastic-store floor, a transaction-level drop store, and
       one tributary's drop context through writes of ``ENABLE``
   * - ``generate.py``
     - Testbench vectors

Running it
----------

Run the self-tests from the repository root::

   python3 -m unittest model.test_model

Every test prints what it checks. The tests cover round trips in both modes
at 0, +50, -50, +900 and -900 ppm, pointer moves, bytes lost to a cut SPE in
both modes (V1 and V2 bytes included), BIP-2 detection, the BIP-2 sum of two
checks in one multiframe, one slip record per multiframe, the pointer
interpreter with its runs of NDF enabled and their restarts, the structure
tables, the store floor, the drop context through writes of ``ENABLE`` and
the committed vectors. They take about 15 s.

Regenerate the vectors with::

   python3 -m model.generate

This writes ``tests/cases/model_tu12_lane.hex`` and
``tests/cases/model_tu12_expect.txt`` from a fixed seed, so the files change
only when the model changes. The self-tests fail when the committed files
differ from a fresh run.

Print the store floor derivation and the store simulation with::

   python3 -m model.desync

This sweeps every tributary and TU pointer and takes several minutes.

Vectors
-------

The lane file holds 8 multiframes of an STM-1 in TU-12 mode, one line per
lane byte (``{v1, j1, spe, 1'b0, data}``), starting at row 0, column 0 of a
frame. The AU-4 pointer is fixed at 100, so J1 of multiframe 0 is in row 4,
column 48 of the first frame. The VC-4 bytes ahead of it are the end of a
previous VC-4 and carry no ``j1``.

.. list-table::
   :header-rows: 1

   * - Item
     - Setting
   * - TU pointers
     - round(139 t / 62) for tributary t, so 0 to 139, except tributary 33,
       which starts at 105
   * - Rate offsets
     - 59 values spread over -50 to +50 ppm, and +900, -900, +900, -900 ppm,
       shuffled over the tributaries
   * - Sources
     - PRBS-15 (x^15 + x^14 + 1), seed (t + 1) x 0x2F1D mod 0x7FFF
   * - BIP-2 errors
     - tributaries 3, 30 and 50 (one bit), 17 and 44 (two bits), in the R
       byte at VC position 34 of the VC whose V5 passes in multiframe 4, and
       tributary 33 (two bits in each of the two VCs checked in multiframe
       5, 4 errors in all)
   * - Increments, decrements
     - tributaries 5, 26, 47 and 12, 33, 61, in multiframe 5
   * - New pointers
     - tributary 2 (4 to 5, multiframe 4) and 9 (20 to 19, multiframe 5)

The expectation file gives, for every tributary, the events counted in
multiframes 4 and 5, and the payload bits from its first V5 in the normal
state to the end of the stream. No other events occur in the stream.

Rules the model adds
--------------------

The interface document leaves a few choices open. The model takes these,
and the vectors depend on them:

* Payload is extracted from the first V5 after the pointer is accepted.
  The bytes of the VC multiframe in progress at that point are not
  extracted. The design's drop can start later (interface document, TU
  pointer and VC byte positions). The testbench looks for the first
  dropped bits within the model's payload, so its comparison does not
  depend on where the drop starts.
* A new pointer by NDF applies from the byte after V2, and the VC position
  of the bytes before the new V5 follows from the new pointer. The vectors
  move such pointers by one byte, so exactly one data byte is repeated or
  skipped and the payload stays defined.
* The VC multiframe across a new pointer is still checked for BIP-2.
* At the V1 byte the span takes the pointer that its justification left,
  so the V1 frame keeps its positions and a lost V2 byte justifies nothing
  again.
* A pointer word whose V1 byte was lost counts as an invalid pointer.
* An increment or decrement that comes fewer than three multiframes after
  the last change is taken as an invalid pointer. A new pointer with NDF
  normal also counts as invalid towards LOP until it has been seen three
  times.
* H4 bits 1 to 6 are sent as ones. The SOH carries A1, A2 and the AU-4
  pointer, and B1, B2, B3 and the other overhead are sent as zero.

Strobe stops
------------

The drop store simulation (``simulate_drop``) takes a set of stops, each
the slot of the last lane byte before the source stops the strobe and
resumes its stream (interface document, Stopping the strobe). Slots count
lane bytes, so a stop takes none. The lane makes one more calendar visit
before the first byte after the stop and none in that byte's slot, so the
only change is that a visit which falls in that slot sees one byte less.
The self-test ``test_strobe_stop`` puts 63 such stops just before bytes
of tributary 12 in its visit slots and requires no slip and a final fill
within 8 bits of the run without stops.

Writes of ENABLE
----------------

``simulate_enable`` runs the drop context of one tributary (``DropContext``)
slot by slot through the lane enable that you give it. The demapper side
takes the tributary's lane bytes and keeps the write pointer, ``active``,
``synced`` and the epochs, and the desynchronizer side takes the calendar
visits while the lane is enabled, from the slot after a rise, and keeps the
read pointer, ``credit``, ``running`` and ``visit_epoch``, with the leak
accumulator of the specification (Drop path, Desynchronizer) in its units.
A two-bit lane epoch counts the rises, and the first visit in a new epoch
restarts the tributary whatever its V1 byte has set. In a
slot where a lane byte and a visit of the tributary meet, the byte is taken
first, but a restart in a new epoch goes back to the write pointer from
before that byte. Until that first visit the store counts as empty, so a
lane byte is checked and written against its own write pointer and never
overflows against a read pointer from before the fall. Each stored bit
keeps the slot of the byte that wrote it, and each restart its slot, so the
bytes sent show where their bits came from.

The self-tests require that a tributary enabled throughout sends its bits in
order without a slip at 58 and 96 bits in both modes, and that a rise of
``ENABLE`` 72 or 143 slots before the V1 byte of tributary 0, half a
multiframe after a fall, starts the drop with bits written after that V1
byte. ``test_rise_at_any_slot_of_a_round`` requires the same of 918 rises
on three tributaries in each mode, from 3 slots after the V1 byte to two
calendar rounds and 2 slots before it, after a fall half a multiframe
earlier or 1 to N slots earlier, at every store depth from 58 to 96 bits in
turn. It requires no slip and the bits in order as well.
``test_drop_starts_at_the_first_payload_bit`` runs the same rises with
pointer 50 at 96 bits and requires the first bit sent to come from the first
payload byte that the interface document allows (TU pointer and VC byte
positions). ``test_rise_in_the_v1_slot_at_the_visit`` raises ``ENABLE`` in
the slot of a V1 byte that is also the calendar slot of TU-12 tributaries
0, 3 and 6 and requires the restart N slots later and the drop to begin
with the byte after V1.

``test_rise_in_the_v1_slot_after_a_full_store`` runs the same rise on those
tributaries at pointer 80 and 58 bits. The lane is first enabled 1000 slots
before the V1 byte of the multiframe before, so the drop starts at its V5
byte and holds 56 bits when ``ENABLE`` falls in the calendar slot N slots
before the rise. The byte after V1 would overflow against the read pointer
from before the fall. The test requires the restart at that byte, no
overflow, and the drop to begin with that byte, with every bit sent from a
byte after V1 and in order.

Store depth
-----------

The drop store must hold the fill swing within a multiframe, one pointer
step of 8 bits and the 8-bit granularity of the calendar. The swing is
measured against a drain at the tributary's mean rate, with the lane byte
times of every tributary and every TU pointer at -50 and +50 ppm. The sum
is rounded up to whole bytes. These figures come from
``python3 -m model.desync``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst swing
     - Floor
     - Slips at the floor
     - Slips at 64
     - Slips at 72
   * - E1
     - 37.03 bits
     - 56 bits
     - 102 of 360 runs
     - 3 of 360 runs
     - none
   * - DS1
     - 28.11 bits
     - 48 bits
     - 131 of 312 runs
     - none
     - none

The simulation runs the drop store with a fill-based leak (the budget of
each multiframe is the nominal bit count plus a quarter of the error of the
middle of the last multiframe's fill range), whole-byte reads at calendar
visits, and one increment and one decrement per run. Note that the floor
leaves no room for the error of this leak, so at 64 bits three E1 runs go
one bit over the top just after a pointer step. A leak that centres the
fill more closely, or a deeper store, is needed to avoid slips.

What it leaves out
------------------

* The cycle-level schedule, the calendar order within a slot, forwarding
  between the lane and tributary sides, and the 10-cycle latency.
* The add side as seen at the ports: requests, answers, ``WRONG_NUM`` and
  ``ADD_SLIP``. The mapper takes its bits straight from the source.
* Drop-bus timing. The model gives the payload bits in order, and the
  drop store model predicts fill and slips only.
* LOM beyond counting H4 frames that disagree, soft resets and the APB
  registers. ``ENABLE`` is modelled only in the drop context of one
  tributary, in the normal pointer state.
* VT1.5 vectors. The STS-3 lane is covered by the self-tests only.
