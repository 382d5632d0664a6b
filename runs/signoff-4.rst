signoff-4: whole sign-off of asarum_map after the hold-buffer fix
=================================================================

The sign-off command ran whole on the top of ``top-3`` (netlists of
``signoff-3``, RTL of ``1918047``, layout scripts of ``e0ae9f4``), from a
checkout of that commit, with ``-j 4``, from 05:06 to 06:42 UTC. It was
stopped after 96 minutes, when the RTL of ``368e8e4`` had made its layout
out of date, and gave no verdict line. By then it had judged::

  PASS  lock, size, design, structure, equiv, antenna, grid, crossings,
        placement, rtl, routing, bench, power, macros
  OPEN  lvs          11 of 12 items passed, 866 s
        error inside/map_lane: nothing shows that this macro is clean ...

Its DRC had run four parts of the kit's deck in parallel for 88 minutes
and none had ended. This was the first sign that the top's DRC runs the
extra rules over the whole flattened die (``runs/signoff-6.rst``). The
same layout's slack and electrical checks had passed before
(``runs/top-3.rst``). Coverage, gatesim, mutants, IR drop, levels and the
DRC itself were not reported.
