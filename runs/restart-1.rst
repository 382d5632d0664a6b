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

The run fails on the released RTL. Ten of the fourteen checks fail::

    RESTART CHECK 0  FAIL: no request from the visit after s1 to that of r + 1: 1430 failures; lane 0 first at cycle 116997, restart 0, tributary 46
    RESTART CHECK 1  FAIL: no drop byte from the visit after s1 to that of r + 1: 152014 failures; lane 0 first at cycle 117006, restart 0, tributary 46
    RESTART CHECK 8  FAIL: dropped bits: no error, no resync, every tributary locked: 4 failures; lane 0 first at cycle 121283, restart 0, tributary 27
    RESTART CHECK 10 FAIL: event counters zero after the restarts: 294 failures; lane 0 first at cycle 616806, restart 6, tributary 0
    RESTART CHECK 11 pass: counter reads in flight at the restarts
    RESTART CHECK 12 pass: added tributaries: no bit or format error
    RESTART CHECK 13 pass: pass-through: every byte after 10 cycles, replaced bytes right
    BENCH FAIL

The released lanes keep visiting through the stop, so every drop store
runs empty and keeps sending (checks 0 and 1), the dropped bits lose their
order (73,303 bit errors on lane 0, check 8), and every one of the 294
tributaries counts ``DROP_SLIP`` (check 10). The calendar also runs on
through the stop, so the visits after a restart are not those that
followed the last visit before it (checks 2, 3, 5, 6, 7 and 9).

The restarts in phases 5 and 6 show the fault that the reading of the RTL
had found. The probe prints the first word B writes of each
desynchronizer after the restart, against the tributary's own word B and
that of the tributary visited before it:

.. list-table::
   :header-rows: 1

   * - Restart, lane
     - Written to tributary
     - Fields written (read pointer, credit)
     - Its own fields
     - Fields of the tributary before it
   * - phase 5, lane 0, cycle 185,024
     - 62
     - 64, 301,496
     - 32, 167,268
     - 61: 64, 301,496
   * - phase 5, lane 2, cycle 185,024
     - 83
     - 145, 443,046
     - 129, 73,436
     - 82: 145, 443,046
   * - phase 6, lane 0, cycle 256,241
     - 29
     - 169, 93,963
     - 161, 334,049
     - 28: 169, 93,963

In both phases, on all four lanes, the visit taken in phase 5 lost its
load in phase 0, and the desynchronizer wrote the previous tributary's
read pointer and credit into this tributary's word B. After the restarts
in phases 0 to 4 the first write equalled the previous tributary's fields
only on lane 2, after the restarts in phases 0 and 1. During the stop
every store of the lane ran empty in the same way, and the bench does not
predict these fields, so the probe does not tell whether those two writes
are wrong or merely equal. The counter reads in flight at the restarts
were served, and the pass-through and the added bytes stayed right.

Fixed RTL
---------

On the RTL with ``eco/strobe_restart.patch`` the run passes, all fourteen
checks with it, in 4.73 ms of simulated time::

    [4731175000] restart: 7 stops, 96 visits at the boundaries held exactly (required requests and sure bytes)
    RESTART CHECK 8  pass: dropped bits: no error, no resync, every tributary locked
    RESTART CHECK 10 pass: event counters zero after the restarts
    BENCH PASS

A copy of the fixed RTL whose calendar steps in every slot
(``slot_live`` tied high) fails ten of the checks, among them the calendar
order across the stops (check 6, 19,065 failures) and ``WRONG_NUM`` on 16
tributaries (check 10).

Not covered
-----------

The run resumes the source's stream where it stopped. A source that
resumes elsewhere in its frames, a reset or an ``ENABLE`` change during a
stop, an answer during the hold and the drop store at 58 bits are not run
(``doc/design_review.rst``, Strobe restart fix).
