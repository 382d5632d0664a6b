stage-timing-1: the top's stage slack in each sign-off mode
===========================================================

The stage reports of the layout flow read the constraints without a mode,
so ``scan_en`` and ``test_mode`` are free there. Sign-off holds both at 0
in ``func`` and at 1 in ``shift``. On the top the worst setup path of the
stage reports then starts at ``test_mode``, which sign-off never times, and
the table of runs took that path's slack as the stage's.

``make stage-timing-eco`` (``scripts/stage_timing.tcl``) now times the kit
update's stages of both levels once for each mode, with the mode named, on
the stage's database, its extraction where the stage wrote one and the
placement estimate otherwise, and the clocks propagated. It ran on 21
December on the build of ``ecad29c``, whose layouts are those of release
1.0. The frozen top's finish stage was timed by hand in the same way
(``LEVEL=asarum_map BUILD_DIR=build/asarum_map STAGE_DB=build/asarum_map/8_finish.odb
STAGE_SPEF=build/asarum_map/final.spef``).

.. list-table:: Worst setup slack at the slow corner (ns)
   :header-rows: 1

   * - Level and stage
     - Stage report (``runs/runs.csv``)
     - ``func``
     - ``shift``
     - Sign-off, ``func``
   * - ``asarum_map``, 8_finish (frozen)
     - +0.220 (``route-6``)
     - +0.564
     - +5.287
     - +0.186 (``signoff-12``)
   * - ``asarum_map``, 5_cts (kit update)
     - -1.850 (``eco-2``)
     - +0.171
     - +27.697
     - not timed
   * - ``asarum_map``, 8_finish (kit update)
     - -0.776 (``eco-2``)
     - +0.795
     - +28.795
     - +0.500 (``signoff-12``)
   * - ``map_lane``, 5_cts (kit update)
     - +1.494 (``eco-1``)
     - +1.496
     - +22.731
     - not timed
   * - ``map_lane``, 8_finish (kit update)
     - +1.491 (``eco-1``)
     - +1.493
     - +22.803
     - +1.381 (``signoff-12``)

The stage logs of this build name ``test_mode`` as the start of the worst
setup path of the top's 5_cts and 8_finish stages, frozen and updated
alike. With the mode named, the worst ``func`` path of the updated top's
finish stage starts at ``u_core_reset.second_stage``. The partition's rows
did not count such a path. Sign-off's slack is lower than the mode-aware
stage figure, because it applies 5% OCV and extracts on its own.

Rows that counted the path
--------------------------

Every top row of ``runs/runs.csv`` from 5_cts on took its setup slack from
the stage report, so each may have counted the ``test_mode`` path. It was
confirmed on the rows whose design this build holds: ``route-6`` 8_finish
(+0.220), ``eco-2`` 5_cts (-1.850) and ``eco-2`` 8_finish (-0.776). The
earlier top rows (``top-1`` to ``top-3``, ``route-4``, ``route-5``,
``signoff-3``, ``eco-1``) were made on designs that this build does not
hold and were not timed again. Placement rows (4_place) are timed before
the clock tree, with ideal clocks, and were not timed again either.

The table now carries the mode-aware ``func`` figures of this run as rows
``stage-timing-1``. New stages (the strobe restart fix) report both ways.
