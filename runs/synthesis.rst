synthesis: cell counts and the choice of STORE_BITS
===================================================

The first synthesis of the whole RTL (``make synth-map_lane`` and ``make
synth-asarum_map``, slow corner, clock gates inferred, registers kept by
name) gave far fewer cells than the plan's estimates of 15,000 per
partition and 10,000 for the top's own logic. The per-tributary state that
the estimate counted in logic lives in the context SRAMs, and the units
share one datapath per SRAM in time.

The store depth was then set within its workable range (58 to 96 bits, see
the store depth section of the specification) to come nearest the planned
size. At 96 bits each store holds two SRAM words per tributary, which adds
the second word's read and write paths.

.. list-table::
   :header-rows: 1

   * - Level
     - STORE_BITS
     - Cells
     - Of which buffers
     - Registers
     - Cell area, SRAMs excluded (um2)
     - Worst slack at synthesis (ns)
   * - map_lane
     - 64
     - 6,315
     - 460
     - 1,533
     - 122,021
     - +0.65
   * - map_lane
     - 96
     - 7,500
     - 555
     - 1,797
     - 143,629
     - +0.75
   * - asarum_map, own logic
     - 96
     - 3,602
     - 235
     - 1,666
     - 99,076
     - +0.08

Cells count standard cells only. The partition stays at about half the
planned 15,000 cells and the top at about a third of 10,000, with every
function of the specification in place. No logic was added to reach a size.

STORE_BITS is 96. The testbench's seven runs gave the same verdicts at 64
and at 96 (six pass, and ``soft_reset`` fails the same way at both), and the
reference model had found three slips in 360 simulated E1 runs at 64 bits
with its own leak rule and none at 72. At 96 the drop store keeps 21 bits
of margin below its centre and 22 above, against 5 and 6 at 64.

RTL of 368e8e4
--------------

The changes for the second review (wider BIP-2 fields, the set-against-copy
event flags and the APB handshake) were synthesized in run ``route-6``, with
the same script and settings.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Of which buffers
     - Registers
     - Cell area, SRAMs excluded (um2)
     - Worst slack at synthesis (ns)
   * - map_lane
     - 7,639
     - 586
     - 1,809
     - 145,630
     - +0.35
   * - asarum_map, own logic
     - 3,645
     - 237
     - 1,671
     - not split out
     - +1.08

The partition grew by 139 cells and 12 registers over the 96-bit row above.
The slack at synthesis is the synthesis tool's estimate of the layout, and
the partition's routed layout of ``route-6`` met setup with +1.522 ns at the
slow corner.
