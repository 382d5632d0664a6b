Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it. They worked concrete cases through the plan and reported faults that
they could show. The table keeps each finding, the fix that the
specification carries, and the test or run that covers it. A finding whose
test does not exist yet, or fails, says so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Add requests had no accounting: the calendar visits an E1 about 38.6
       times a frame against 32 bytes, so requests always go unanswered,
       and answers with free latency could land two in one slot.
     - serious
     - The framer bank answers every request exactly D = 6 cycles later
       at the pins, valid low when it has no byte. Wrong-number and
       unrequested answers are discarded and counted. Every lane has four
       register stages each way at the top.
     - Testbench ``+test=workload`` (framer at +-50 and +-900 ppm leaving requests unanswered, no slip allowed), ``+test=errors`` (wrong-number answers counted in ``WRONG_NUM``) and ``+test=slips``.
   * - R2
     - The drop context needs at least 71 bits for TU-12, so one 64-bit
       word can't hold it.
     - serious
     - Two words per tributary, A for the demapper and B for the store
       pointers and the desynchronizer, six of seven accesses a slot.
     - The drop context tables of the specification (two words, 64 bits each). Testbench ``+test=pointers`` (pointer values 0, the maximum and between, both modes) and ``+test=model``.
   * - R3
     - The sequencer could not name VC roles, because the VC floats per
       tributary (received pointer 105 against add pointer 0).
     - serious
     - The sequencer names the tributary and the TU position only. The
       demapper derives roles from its tracked pointer, the mapper from its
       fixed pointer 0.
     - Testbench ``+test=workload`` and ``+test=pointers``: received pointers from 0 to the maximum against the add pointer 0, and the lane sink's check of every added TU.
   * - R4
     - A core reset alone hung APB, and a reset between a counter's
       clear-on-read and its acknowledge lost the count.
     - serious
     - A core-in-reset flag in the pclk domain ends every access at once
       with PSLVERR. An access meeting a core reset has no lasting effect,
       because the reset clears what it could have changed.
     - Testbench ``+test=core_reset`` (core reset alone with a counter read in flight, accesses while it is held and in the first cycle after it), ``+test=errors`` (``presetn`` alone with a read in flight) and ``+test=soft_reset``.
   * - R5
     - Wrapping event fields undercount unbounded events.
     - serious
     - Bounded events are counted exactly, unbounded ones as errored
       multiframes through a one-bit flag (see R14).
     - Testbench ``+test=errors``: BIP-2 errors on every tributary of every lane at two per multiframe and wrong-number answers, with every counter compared against the bench's own count. Saturation of a field is not reached by any run.
   * - R6
     - A store of 48 bits overflows, and above 64 bits a byte straddles
       two SRAM words.
     - serious
     - The specification derives the floor, the RTL supports it to 96,
       and the schedule counts two-word accesses.
     - The store depth derivation of the specification (floor 58 bits, set to 96). Testbench ``+test=slips`` and ``+test=workload`` at 96 in CI, and ``make bench-store-floor``, which builds a copy of the RTL at 58 bits, where the store takes one SRAM word: ``workload``, ``pointers`` and ``slips`` pass there, with the steady occupancy at C - 30 to C + 17 at both depths. At 58 bits ``+test=start_overflow`` overflows the store at a tributary's start, which holds 64 bits (C + 27) with a decrement's V3 byte that a cut SPE brings to one visit, and counts ``DROP_SLIP`` in the right record with every other tributary clean. The specification's floor thus leaves no margin for a start, which would need 73 bits with its two bits of margin, and 96 leaves 32 bits free. The aim in steady traffic (``+test=overflow``) did not reach the store (``signoff/pending``).
   * - R7
     - In scan shift, the reset synchronizer's output is a chain flop, so
       shifting resets the registers behind it.
     - serious
     - In test mode every reset wrapper passes its pin straight through,
       lane soft resets are blocked and the SRAMs are idle.
     - The scan check of the project's own (``make scan-check``): all 19 chains of the top and the four of the partition shift a marked pattern in test mode on the routed netlists of run route-5.
   * - R8
     - The kit update's ECO could not reach zero banned cells, since hold
       repair picks delay cells and the only set flop is an x1 scan flop.
     - serious
     - No register resets to one. The ECO removes every delay cell and
       repairs hold with buffers.
     - Synthesis bars the only set flop, and no register resets to one. The ECO run with the banned-cell count is not done yet.
   * - R9
     - Hold at the SRAM data inputs is 1.05 ns, not 0.85 ns, which costs
       about 8% of the partition's cell area in buffers.
     - minor
     - The SRAM clock pins are clocked about 0.5 ns ahead of the registers
       around them. Hold buffers are counted per level.
     - The hold-buffer count of the project's own (``make hold-share``): 2.98% of the partition's cell area and 3.38% of the top's in run route-5.
   * - R10
     - The calendar and the lane step together, so forwarding between the
       two sides is normal traffic.
     - note
     - The specification says so and gives the forwarding paths.
     - Testbench ``+test=workload`` (framer at +-50 and +-900 ppm leaving requests unanswered, no slip allowed), ``+test=errors`` (wrong-number answers counted in ``WRONG_NUM``) and ``+test=slips``

Second review
-------------

A second reading of the plan and the requirements worked six more cases
through the design. Each case below held for the plan. The last column
names the test that shows it, and the result of that test on the RTL before
the fix (commit ``647f666``) and after it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - A one-cycle ``presetn`` cleared the request of an access still
       waiting in ``clk_core``. A write started at once could then take
       the old access's acknowledge as its own answer and end without
       being written.
     - serious
     - ``presetn`` leaves the request handshake alone. The answer of the
       access in flight is dropped, and no access starts until its
       acknowledge has fallen.
     - Testbench ``+test=review_apb`` (60 one-cycle pulses across a
       counter read, each followed by a write and its read-back). It
       passed on the old RTL, where the two-cycle release of the
       ``presetn`` synchronizer covered the access by a few nanoseconds.
       It fails there once that release is taken out, and passes on the
       new RTL either way (``runs/review-2.rst``).
   * - R12
     - The core-in-reset flag was set asynchronously, so ``apb_pready``
       and ``apb_pslverr`` could take different values of it at one edge
       and end a discarded write without error.
     - serious
     - The APB logic reads the core's ready state and acknowledge only
       through two-flop synchronizers without reset. The core's answer
       registers have no reset.
     - The reset-domain crossing check of the project's own (``make
       reset-check``): seven crossings on the old RTL, none on the new.
       RTL simulation can't show the case.
   * - R13
     - Tributary configuration written during a lane soft reset could be
       lost although the write was answered as done.
     - minor
     - None needed. The add enables are held in the top's register file,
       which only the core reset clears, and take effect at the
       tributary's first V1 byte after the lane is ready.
     - Testbench ``+test=review_apb``: an ``ADD_EN`` write during soft
       reset replaces tributary 5 from its first V1 byte after the
       release. It passes on both RTLs.
   * - R14
     - A toggled event flag lost every even number of events in one
       multiframe, so a lasting fault counted about two multiframes in
       seven.
     - serious
     - A discarded answer and a drop store underflow set their flag to
       the inverse of the other side's copy, which now stands in the
       same context word and is forwarded with it.
     - Testbench ``+test=review_events`` (7 wrong answers in 3 multiframes
       count 3, a lasting fault counts every multiframe). It fails on the
       old RTL. No legal input forces two drop slips in one multiframe, so
       the drop side rests on the specification's forwarding argument and
       the model's self-test.
   * - R15
     - A decrement can bring two V5 checks and up to four BIP-2 errors
       into one record, which a 2-bit field could not hold.
     - serious
     - ``event_bip`` and ``evt_bip`` are 3 bits and add every check since
       the last record. The counter adds up to 4 per record.
     - Testbench ``+test=review_events`` (TU-12 pointer 105 and VT1.5
       pointer 78 with a decrement) and ``+test=model`` (tributary 33).
       Both fail on the old RTL.
   * - R16
     - The counter SRAMs were never cleared after power-up, so the first
       read returned random counts.
     - serious
     - None needed. Each counter unit writes zero to all 256 words after
       every core reset, before ``COUNTERS_READY`` rises, and counts do
       not survive a core reset.
     - Testbench ``+test=review_apb``, which reads all 336 counter words
       after power-up and after a core reset. With the SRAM models started
       from random contents it passes on both RTLs.

Strobe restart fix
------------------

The fix for a strobe that restarts in another slot phase (release 1.1) was
reviewed as a proposed change, by a reviewer who had no part in it, from
the requirements, the specification and the proposed RTL patch. The
functional ECO was scripted on the same proposal at the same time, and was
made again on the patch as the review left it. The reviewer
worked the cases below through the patched RTL, partly in a simulation of
the partition alone, kept outside the repository, which compared 367 runs
with a stop against the same stream without one (drop bytes, requests,
answers, ``lane_out`` bytes and event records), and partly by reading the
RTL. The fix and the specification took the findings in.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Restart in each phase 0 to 6 of the old grid, both lane modes,
       every calendar position of the last visit, the last tributary (62,
       83) included. No fault: every drop byte and request after the
       restart moves by the stop's length, and no event is counted.
     - none
     - None needed.
     - Testbench ``+test=restart`` (phases 5, 6, 0, 1, 2, 3 and 4 on all
       four lanes, TU-12 and VT1.5). The last tributary as the last visit
       rests on the review's runs alone.
   * - S2
     - Drop side across the stop: the word B writes of the last two
       visits, the demapper's forwarding, and restarts after one to four
       slots without a strobe. No fault.
     - none
     - None needed.
     - ``+test=restart`` (calendar order, drop bytes and the leak
       accumulator follower across every stop). Stops shorter than the
       interface's multiframe rest on the review's runs.
   * - S3
     - Add side: answers in flight at the stop, and an answer with no
       request while the lane holds still, which is dropped and counted
       nowhere, as for a disabled lane. No fault.
     - none
     - The interface document now states the rule (Stopping the strobe).
     - ``+test=restart`` (every request answered, added bits without
       error, ``WRONG_NUM`` zero). No run sends an answer during the hold.
   * - S4
     - Every action decoded on phase 0 repeats while the partition holds
       phase 0 for a multiframe. No fault: every such action is guarded by
       a pending flag that is low from the fourth slot on.
     - none
     - None needed.
     - ``+test=restart`` (contexts, stores and counters unchanged across
       each stop).
   * - S5
     - The top's counter units keep their own phase, which jumps at the
       restart, with a counter read at the restart cycle. No fault, by
       reading the RTL: no record is pending, and the clear follows the
       read.
     - none
     - None needed.
     - ``+test=restart`` (a counter read in flight at every restart, every
       counter zero after the restarts).
   * - S6
     - Partition reset during the hold and during the four run-on slots,
       and ``ENABLE`` toggled during the hold. No fault.
     - none
     - None needed.
     - The review's runs. No testbench run resets a lane or changes
       ``ENABLE`` during a stop.
   * - S7
     - Stops with the store at the specification's floor of 58 bits. No
       slip.
     - none
     - None needed.
     - The review's runs. ``make bench-store-floor`` does not run
       ``+test=restart``.
   * - S8
     - The proposed count of quiet slots reset to 4, so one register bit
       reset to one, against the rule that every register resets to zero.
     - minor
     - The count now runs down: reset clears it, a strobe sets it to 4,
       and the phase holds at zero.
     - The equivalence check of the fixed partition with the patched RTL
       (``make equiv-map_lane-fix``) and the sign-off's ``rtl`` check.
   * - S9
     - No testbench run stopped the strobe, so a calendar that steps in
       every slot (``slot_live`` stuck high) survived every run.
     - moderate
     - Testbench run ``+test=restart``.
     - ``+test=restart`` fails on that copy (calendar order across the
       stops).
   * - S10
     - The proposed text put the drop bytes in phase 5 (they leave in
       phase 6), let drop bytes stop from s2 (the last leaves in s2), and
       said that the pairing of bytes and visits moves for every
       tributary. Only the tributary visited in s1 can change, when the
       byte of the restart slot is its own: one of its bytes then leaves
       one calendar round late (12 of 160 random stops, no slip).
     - minor
     - The interface document and the specification say so.
     - The reference model's ``test_strobe_stop`` (63 stops aimed at such
       visits, no slip).
   * - S11
     - The specification still said that the phase holds at 0 only until
       the first strobe and that the calendar steps in every slot.
     - minor
     - The slot timing, signal table and calendar sections now follow the
       fix.
     - Review of the documents.
