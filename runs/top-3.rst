top-3: hold buffers back at their nets
======================================

The top's layout of ``signoff-3`` failed the sign-off's electrical check
because hold repair in the clock tree stage had put the hold buffers of
``u_counter_b``'s data inputs 1.45 mm west of it, beside ``u_counter_a``.
Since ``e0ae9f4`` the top's clock tree and routing stages move every hold
buffer that stands more than 150 um from the middle of the other pins on
its nets to that middle, right after each hold repair and ahead of
legalization (``recentre_hold_buffers`` in ``flow/fences.tcl``).

Both levels were rebuilt from the netlists of ``signoff-3`` (RTL of
``1918047``) with the layout scripts of ``e0ae9f4``. The tree stage moved
257 hold buffers and the routing stage 74. Then, from a folder of its own::

  signoff run signoff/asarum_map.toml --only slack,electrical -j 4
  FAIL  electrical   19 of 20 items passed, 54 s
        fail pending/*: nothing fails under the pending row asarum_map:electrical:*: remove the row
  FAIL  slack        42 of 43 items passed, 54 s
        fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...
  figures: period_ns=7.348 setup_slack_ns=0.11006 hold_slack_ns=0.049153

Every electrical and timing item passed, and the two failures only asked
for the pending rows to go, which ``e0ae9f4`` did.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-3``
     - ``top-3``
   * - Sign-off setup slack, slow
     - -0.233 ns
     - +0.110 ns
   * - Sign-off hold slack
     - not reported
     - +0.049 ns
   * - Slew and load misses
     - 9 and 4 pins
     - none
   * - Hold cells, share of cell area
     - 895, 6.94%
     - 761, 6.04%

The hold share stays above that of ``route-5`` (3.38%), and its cause was
not traced. On the RTL of ``368e8e4`` (``route-6``) it is 3.90%. The flow's
figures for the top are in ``runs/runs.csv``. A whole run of the top on this layout followed (its
record is in ``runs/signoff-4.rst``).
