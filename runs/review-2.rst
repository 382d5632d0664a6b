review-2: cases of the second design review
===========================================

Six cases from a second reading of the plan (``doc/design_review.rst``,
R11 to R16) were each given a directed test and run on the RTL of commit
``647f666``, before any change, and then on the RTL of ``368e8e4``, which
changes the APB interface, the register file, the mapper's discarded-answer
flag, the drop side's slip flag and the BIP-2 field. The bench runs came
from the simulator at two threads, with the bench of ``5d70301``.

.. list-table::
   :header-rows: 1

   * - Case
     - Test
     - ``647f666``
     - ``368e8e4``
   * - R11, ``presetn`` alone
     - ``+test=review_apb``, 60 one-cycle pulses over a counter read
     - passed (40 pulses met a read in flight)
     - passed
   * - R11, with the ``presetn`` synchronizer's release taken out
     - the same run on a copy of the RTL with ``apb_rst_n`` wired to
       ``presetn``
     - failed: ``ADD_EN[1][2] reads 0005b4b4 right after a presetn pulse,
       58787 was written``, and 8 more
     - passed
   * - R12, core-in-reset flag
     - ``make reset-check``
     - failed, 7 crossings in ``u_apb_interface``
     - passed, 0 crossings, 1,218 registers, 3.4 s
   * - R13, ``ADD_EN`` in soft reset
     - ``+test=review_apb``
     - passed
     - passed
   * - R14, repeated wrong answers
     - ``+test=review_events``
     - failed: ``lane 1 tributary 9 counts 1 WRONG_NUM, expected 3``,
       ``lane 3 tributary 20 counts 1 WRONG_NUM, expected 4``
     - passed
   * - R15, two V5 checks in a record
     - ``+test=review_events`` and ``+test=model``
     - failed on all 49 tributaries of lanes 0 and 2 (``counts 4 BIP, the
       bench injected 6``) and on tributary 33 (``counts 2 BIP, the model
       expects 4``)
     - passed
   * - R16, counter SRAMs at power-up
     - ``+test=review_apb`` with the SRAM models started from random
       contents (``--two-state=random:5``)
     - passed
     - passed

The old RTL passed R11 at every pulse tried because the APB side stays in
reset for two ``pclk`` cycles after ``presetn`` rises, which lets the cut
access finish before a new one reaches ``clk_core``. That margin is a few
nanoseconds. The new handshake does not depend on it, as the run without
the release shows.

In Verilator, as the sign-off's bench check runs it, ``review_apb`` took
4.2 s and ``review_events`` 4.2 s. The seven older runs took 48 s together
in the sign-off's bench check on the new RTL.

Not covered
-----------

* Two drop store underflows in one multiframe need a rate error of about
  47,000 ppm, which no legal input gives. The drop side of R14 rests on the
  specification's forwarding argument and the model's self-test.
* The new handshake has a residual hazard that no simulation shows: if
  ``presetn`` falls within the setup window of the edge that raises a
  request, the request may settle either way within the cycle. The access
  is then carried out once or not at all. The hold registers follow the
  bus whenever the request is low, so a raised request always carries the
  address and data of that edge.

Later bench change
------------------

The bench of ``4f8bab9`` places add answers at exact slots: wrong answers
one to three slots around a tributary's V1 byte, answers without a
request, and answers off the answer phase. Copies of the mapper without the
``wrong_seen`` forwarding into the answer or into the younger request
records, without the request check, or ignoring off-phase answers, each
fail ``review_events`` (for example ``lane 3 tributary 22 counts 1
WRONG_NUM after a wrong answer inside a multiframe and one 2 slots before
its V1 byte, expected 2``). The RTL of ``368e8e4`` passes it, and all nine
runs pass the sign-off's bench check.
