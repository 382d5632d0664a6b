Own checks
==========

Three checks that the sign-off command does not make: a scan shift through
every chain of a level's netlist, a four-state simulation of the RTL from
reset, and the share of hold buffers in each level's cell area. Each ends
with a line ``N passed, N failed`` or a verdict, and exits non-zero on a
failure or when it can't run.

The two simulations take the simulator from ``SIM_RUN`` in the
environment, which the make rules pass from ``tools/tools.mk``. Without it,
or without ``PDK_ROOT``, they fail and say so. The proposed make targets are
``make scan-check``, ``make xprop-check`` and ``make hold-share``; until the
``Makefile`` has them, you set ``SIM_RUN`` to what ``tools/tools.mk`` gives
and run the scripts below from the repository's root.

Scan shift
----------

``tests/scan/run_scan.sh TOP NETLIST [BLOCK_NETLIST ...]`` checks one level::

  tests/scan/run_scan.sh map_lane build/map_lane/final.v
  tests/scan/run_scan.sh asarum_map build/asarum_map/final.v build/map_lane/final.v

It works in two steps:

* ``tests/scan/scan_chains.py`` reads the netlists and traces each chain
  from ``scan_in[k]`` through buffers, delay cells and inverters, ``SCD``
  to ``Q`` of each scan flop, down into a partition's ``scan_in`` and out
  of its ``scan_out``, to ``scan_out[k]``. The lengths come from this trace
  and nowhere else. A chain that ends nowhere, forks, loops, leaves by
  another ``scan_out`` or mixes clocks fails here, and so does a level with
  a scan flop on no chain or a flop without scan.
* ``tests/scan/scan_shift_tb.sv`` then shifts each traced chain in four
  states, from X, with the kit's cell models and no cell timing
  (``-nospecify``). ``test_mode`` and ``scan_en`` stay high, the resets
  inactive, every other input low, and both clocks run at the shift period
  of 40 ns. Chain k gets 96 bits: ``0011`` walking ten times, a marker
  ``111110`` with k in five bits and a 0, then ``0011`` eleven times. Each
  ``scan_out[k]`` must give exactly these bits from shift cycle L on, where
  L is the traced length, so a chain that is shorter, longer, crossed with
  another or that loses a bit fails.

The work folder is ``build/checks/scan/TOP`` (``SCAN_WORK`` changes it), and
it keeps the trace, the chain order (``chains.txt``) and the simulation's
log.

Four states from reset
----------------------

``tests/xprop/run_xprop.sh`` simulates the RTL of ``asarum_map`` as
``design.json`` lists it, with the kit's SRAM and clock gate models, in
``tests/xprop/xprop_tb.sv``. Every input is known from time 0, the resets
are held for 20 cycles of their clocks, and 1,000 ``clk_core`` cycles
follow. The bench writes ``LANE_CTRL[0]``, ``ADD_EN[0][0]`` and reads
``ID``, ``STATUS`` and a counter once the core is ready, and makes three
accesses that end with ``apb_pslverr``.

From cycle 0, the first ``clk_core`` cycle after ``rst_core_n`` is released,
these outputs must be 0 or 1 just before every ``clk_core`` edge:
``sdh_out_strobe``, ``sdh_out_spe``, ``sdh_out_j1``, ``sdh_out_v1``,
``trib_drop_valid``, ``trib_add_req``, ``apb_pready`` and ``apb_pslverr``.
Data outputs are checked only where their qualifier is high:
``sdh_out_data`` with the strobe, the drop data and number with their
valid bit, ``trib_add_req_num`` with its request, and ``apb_prdata`` on a
read answered without error. A file given on the command line takes the
place of the listed RTL file of the same name.

Hold-buffer share
-----------------

``scripts/hold_buffers.py`` reads a level's final DEF (or a gate netlist)
and the cell LEF that ``flow/kit.tcl`` reads::

  python3 scripts/hold_buffers.py build/map_lane/final.def
  python3 scripts/hold_buffers.py build/asarum_map/final.def

Hold buffers are the cells named ``hold`` and a number, as the repair names
them and as ``flow/reports.tcl`` counts them. The total is every standard
cell except fill; SRAMs and partitions are left out, so each level counts
its own cells only. The check fails above 10%, when a file or a cell size is
missing, and when no cell is named as a hold buffer (``--allow-none`` passes
a level without hold repair).

Results
-------

Run ``route-5`` of ``runs/runs.csv``: the netlists and DEFs that it left in
``build/`` (written 2026-12-20 between 00:54 and 00:56 UTC), checked on
2026-12-20 at 01:13 UTC on commit ``e5f13c6`` with an uncommitted work
tree. ``build/checks/logs/`` holds every log and the inputs' sha256 sums
(``final.v`` of ``map_lane`` begins ``0a3bc38599aa``, that of the top
``3d06dfd40ced``).

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - Scan shift, ``map_lane``
     - ``build/map_lane/final.v``
     - chains 0 to 3: 449, 449, 449 and 450 flops, 1,797 in all, on
       ``clk_core``; ``4 passed, 0 failed``
   * - Scan shift, ``map_lane`` placed
     - ``build/map_lane/4_place.v``
     - the same lengths; ``4 passed, 0 failed``
   * - Scan shift, ``asarum_map``
     - ``build/asarum_map/final.v`` with ``build/map_lane/final.v``
     - chains 0 to 15 as the partition's, lane 0 first; 16 and 17: 790 each
       on ``clk_core``; 18: 86 on ``pclk``; 8,854 flops, none off a chain;
       ``19 passed, 0 failed`` with seed 1 and with seed 2
   * - Four states from reset
     - RTL of ``design.json``
     - all eight control outputs known in 1,000 cycles from cycle 0, and
       the data outputs in all 197 qualified samples; ``9 passed, 0 failed``
   * - Hold-buffer share, ``map_lane``
     - ``build/map_lane/final.def``
     - 473 buffers, 5,900 of 197,935 um2: 2.98%
   * - Hold-buffer share, ``asarum_map``
     - ``build/asarum_map/final.def``
     - 456 buffers, 5,372 of 159,087 um2: 3.38%

Both shares equal the ``hold_cell_share_pct`` of ``8_finish.figures``.
Not run: a shift of the top's placed netlist (``4_place.v``), a shift with the
cells' timing (SDF), capture cycles, and the four-state run on a gate
netlist.

Failure cases
-------------

Each check was seen to fail once, on private copies in
``build/checks/bad/``:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Scan shift
     - ``map_lane`` netlist with ``SCD`` of flop 200 of chain 1
       (``u_demapper.store_mask[65]``) on its own ``D`` net
     - ``chain 1: FAILED trace: ... ends after
       \u_demapper.store_data[23]$_DFFE_PP_``, 449 flops on no chain;
       ``3 passed, 1 failed``
   * - Scan shift
     - top netlist with ``SCE`` of flop 40 of chain 18 tied low
     - the trace passes and the shift fails: ``chain 18: length 86,
       FAILED: 49 of 96 bits wrong``; ``18 passed, 1 failed``
   * - Scan shift
     - the top's synthesized netlist, chains 16 to 18 not stitched
     - ``chain 16: FAILED trace: asarum_map chain 16 is not stitched``, the
       same for 17 and 18, 1,666 flops without scan; ``16 passed, 3 failed``
   * - Scan shift
     - ``SIM_RUN`` empty
     - ``SIM_RUN is not set``; ``0 passed, 1 failed``, exit 2
   * - Four states
     - ``rtl/asarum_map.sv`` with ``apb_pslverr`` assigned ``1'bx``
     - ``apb_pslverr: FAILED: x or z in 1000 cycles, first in cycle 0``;
       ``8 passed, 1 failed``
   * - Hold-buffer share
     - ``map_lane`` DEF with 2,000 extra ``sg13g2_dlygate4sd3_1`` named
       ``hold900001`` on
     - ``FAIL: hold buffers take 16.72%, above the 10% limit``
