route-2: the SRAM branch tapped by trial
========================================

The first run through the make rules, on a newer partition netlist (7,835
placed cells), took 32 s from the floorplan to the three timing views. The
SRAM branch came out only 0.37 ns to 0.42 ns ahead of the registers at the
slow corner, against 0.5 ns wanted::

  clock: sram_clock_buffer taps clknet_2_3__f_clk_core (0.707 ns, wanted 0.586 ns)

The tap was chosen by the arrival of each tree net alone, and the nets near
the wanted arrival were 0.1 ns to 0.2 ns apart. A second fault showed when
each candidate was tried: while the branch buffer still hung on the clock
port, its 600 um of wire slowed the root of the whole tree, and the mean
register arrival read 1.494 ns instead of 1.295 ns.

The tap now measures the registers with the branch off the tree, and tries
the six best candidates in turn, each legalized and timed, keeping the one
closest to the target:

.. code-block:: text

  clock: sram_clock_buffer on clknet_1_0_0_clk_core gives 0.569 ns
  clock: sram_clock_buffer on clknet_2_3__f_clk_core gives 0.395 ns
  clock: sram_clock_buffer on clknet_2_0__f_clk_core gives 0.342 ns
  clock: sram_clock_buffer taps clknet_1_0_0_clk_core, 0.069 ns from the target offset

.. list-table::
   :header-rows: 1

   * - Figure
     - Tap by estimate
     - Tap by trial
   * - SRAMs ahead, slow
     - 0.37 to 0.42 ns
     - 0.55 to 0.59 ns
   * - Hold cells after routing
     - 578, 4.24%
     - 474, 3.01%
   * - Setup slack, slow, extracted
     - +1.511 ns
     - +1.697 ns
   * - Hold slack, fast, extracted
     - +0.069 ns
     - +0.066 ns

Both partitions routed with no overflow, no router violation and no
antenna violation.
