restart-1: a restarted strobe on the released and the fixed RTL
================================================================

The interface allows a source to stop ``sdh_in_strobe`` for at least one
multiframe and start it again in any phase of the old seven-cycle grid
(interface document, Stopping the strobe). The testbench run
``+test=restart`` does that seven times on all four lanes, which share the
strobe (lanes 0 and 1 in TU-12 mode, 2 and 3 in VT1.5 mode), with the
restarts in phases 5, 6, 0, 1, 2, 3 and 4 of the old grid and the source
resuming its stream. Its fourteen checks are listed in ``tb/README.rst``.
It ran on 21 December with ``make bench-run RUN=restart``, on the RTL of
release 1.0 with the probe of the drop contexts added
(``LONG_EXTRA=tb/restart_probe.sv LONG_ARGS=+probe_context=1``), and on the
patched RTL (``LONG_RTL=build/fix/rtl``).

Release 1.0
-----------

The run fails on the released RTL. Ten of the fourteen checks fail. The
first stop follows the strobe of cycle 111,101, and the first restart, in
phase 5, comes at cycle 179,146::

    RESTART CHECK 0  FAIL: no request from the visit after s1 to that of r + 1: 1404 failures; lane 0 first at cycle 111124, restart 0, tributary 26
    RESTART CHECK 1  FAIL: no drop byte from the visit after s1 to that of r + 1: 152132 failures; lane 0 first at cycle 111133, restart 0, tributary 26
    RESTART CHECK 8  FAIL: dropped bits: no error, no resync, every tributary locked: 4 failures; lane 0 first at cycle 115403, restart 0, tributary 6
    RESTART CHECK 10 FAIL: event counters zero after the restarts: 294 failures; lane 0 first at cycle 616806, restart 6, tributary 0
    RESTART CHECK 11 pass: counter reads in flight at the restarts
    RESTART CHECK 12 pass: added tributaries: no bit or format error
    RESTART CHECK 13 pass: pass-through: every byte after 10 cycles, replaced bytes right
    BENCH FAIL

The released lanes keep visiting through the stop, so every drop store
runs empty and keeps sending (checks 0 and 1), the dropped bits lose their
order (72,737 bit errors and 2,646 resyncs on lane 0, check 8), and every
one of the 294 tributaries counts ``DROP_SLIP`` once (check 10). The
calendar also runs on through the stop, so the visits after a restart are
not those that followed the last visit before it (checks 2, 3, 5, 6, 7 and
9, first at cycle 179,162 for the requests and 179,171 for the drop
bytes).

The restarts in phases 5 and 6 show the fault that a reading of the RTL
had found. The probe prints the first word B writes of each
desynchronizer after the restart, against the tributary's own word B and
that of the tributary visited before it (read pointer and credit; running
and the slip toggle are 1 throughout):

.. list-table::
   :header-rows: 1

   * - Restart, lane
     - Tributary written
     - Fields written
     - Its own fields
     - Fields of the tributary before it
   * - phase 5, lane 0, cycle 179,151
     - 42
     - 16, 147,611
     - 16, 82,075
     - 41: 16, 147,611
   * - phase 5, lane 1
     - 42
     - 0, 293,489
     - 0, 326,257
     - 41: 0, 293,489
   * - phase 5, lane 2
     - 0
     - 34, 336,334
     - 51, 1,970
     - 83: 34, 336,334
   * - phase 5, lane 3
     - 0
     - 50, 3,516
     - 44, 281,540
     - 83: 50, 3,516
   * - phase 6, lane 0, cycle 250,333
     - 4
     - 64, 68,262
     - 57, 274,640
     - 3: 64, 68,262
   * - phase 6, lane 1
     - 4
     - 48, 92,049
     - 41, 248,486
     - 3: 48, 92,049
   * - phase 6, lane 2
     - 4
     - 100, 105,264
     - 92, 400,176
     - 3: 100, 105,264
   * - phase 6, lane 3
     - 4
     - 92, 195,376
     - 92, 413,506
     - 3: 92, 195,376

In both phases, on all four lanes, the visit taken in phase 5 lost its
load in phase 0, and the desynchronizer wrote the previous tributary's
read pointer and credit into this tributary's word B. At the restart in
phase 5 the calendar had not stepped, so the same tributary was visited
again at cycle 179,158. The counter reads in flight at the restarts were
served, and the pass-through and the added bytes stayed right.

Fixed RTL
---------

On the RTL with ``eco/strobe_restart.patch`` the run passes, all fourteen
checks with it, in 4.64 ms of simulated time (630,788 cycles, 476,308 of
them in the seven stops)::

    [4635035000] restart: 7 stops, 96 visits at the boundaries held exactly (required requests and sure bytes)
    RESTART CHECK 8  pass: dropped bits: no error, no resync, every tributary locked
    RESTART CHECK 10 pass: event counters zero after the restarts
    BENCH PASS

Copies of the fixed RTL fail it: one whose calendar steps in the slots
without a strobe fails checks 2, 3, 5, 6, 7 and 9, and one that holds the
phase after two slots without a strobe in place of four loses the answer
to the request of s1 and fails checks 10 and 12 (``tb/README.rst``,
Restarts of the strobe).

Not covered
-----------

The run resumes the source's stream where it stopped. A source that
resumes elsewhere in its frames, a reset or an ``ENABLE`` change during a
stop, an answer during the hold and the drop store at 58 bits are not run
(``doc/design_review.rst``, Strobe restart fix).
