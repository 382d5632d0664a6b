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
       multiframes through a one-bit toggle flag.
     - Testbench ``+test=errors``: BIP-2 errors on every tributary of every lane at two per multiframe and wrong-number answers, with every counter compared against the bench's own count. Saturation of a field is not reached by any run.
   * - R6
     - A store of 48 bits overflows, and above 64 bits a byte straddles
       two SRAM words.
     - serious
     - The specification derives the floor, the RTL supports it to 96,
       and the schedule counts two-word accesses.
     - The store depth derivation of the specification (floor 58 bits, set to 96). Testbench ``+test=slips`` and ``+test=workload`` at 96. The bench can't set parameters, so no kept run covers the floor.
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
     - Testbench ``+test=workload`` (framer at +-50 and +-900 ppm leaving requests unanswered, no slip allowed), ``+test=errors`` (wrong-number answers counted in ``WRONG_NUM``) and ``+test=slips``.0
