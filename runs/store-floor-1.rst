store-floor-1: the testbench at the drop store floor
=====================================================

The specification derives a floor of 58 bits for ``STORE_BITS`` and the
design uses 96. Until this run no simulation covered the floor, and no
simulation had set ``event_overflow``, because no input reaches it at 96
bits (Drop path, Overflow bound). ``make bench-store-floor`` now builds a
copy of the RTL with the ``STORE_BITS`` default of ``map_lane`` set to 58,
tells the bench the depth with ``+store_bits`` and runs five entries on
one thread each. The figures below come from the bench of commit
``2f12c02``.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict at 58 bits
     - Time
   * - ``workload``
     - ``BENCH PASS``, occupancy C - 30 to C + 17 (TU-12), C - 25 to C + 15
       (VT1.5), up to C + 21 in a tributary's first 160 visits
     - 16 s
   * - ``pointers``
     - ``BENCH PASS``
     - 27 s
   * - ``slips``
     - ``BENCH PASS``, six add stores of lane 1 underflow under the
       withheld answers and count ``ADD_SLIP`` 1 each
     - 24 s
   * - ``overflow``
     - ``BENCH FAIL``, a cut SPE before tributary 7's decrement V3 byte
       brings the fill to 56 bits (C + 19) only
     - 22 s
   * - ``start_overflow``
     - ``BENCH PASS``, the store holds 64 bits (C + 27) with V3 and
       overflows, ``DROP_SLIP`` 1 then 0, every other tributary clean
     - 21 s

Finding
-------

The steady occupancy equals the figures of the specification's model at
both depths. A tributary's start was not in that model. It starts with no
credit, so its first byte leaves two visits after the one that sets
``running``, and a cut SPE can bring two of its bytes to one visit before
then. ``start_overflow`` aims that case at a start just before a
decrement and overflows a 58-bit store at C + 27. With the two bits of
margin that the Store depth section keeps, that start needs 73 bits. The
section now says that the RTL accepts 58 to 96 bits and that below 73 bits
such a start can lose bits once, which ``DROP_SLIP`` counts. At 96 bits it
leaves 32 bits free, so the design is not changed.

``overflow`` stays in as a miss (``signoff/pending``, ``drop_slip_forcing``):
in steady traffic the loop sends a byte at the visit before the cut, and no
tributary tried got above C + 19.

At 96 bits
----------

The sign-off's bench at 96 bits passed on the same commit (``signoff run
--only lock,design,bench``, ``PASS bench 13 of 13 items passed, 110 s``,
38.3 s of runs), and the long
runs passed on the bench of ``e41c3c0``: ``make bench-drop-rate`` in 363 s
(15.6 and 14.2 bits across pointer steps, as before) and ``make
bench-saturation`` in 770 s.
