Flow checks on bad inputs
=========================

Each check that the layout scripts make was run once on a bad input, in a
scratch session on the databases of ``place-1``, and stopped the session
with exit code 1.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - SDC objects
     - the partition's constraints plus ``set_false_path -to [get_ports no_such_port]``
     - ``ERROR: 1 objects named in ... match nothing``
   * - Constrained endpoints
     - the D pin of one flop taken off its net
     - ``There is 1 unconstrained endpoint.`` then ``ERROR: timing setup is incomplete``
   * - Supply pins
     - ``VDDARRAY!`` of ``u_drop_context.u_macro`` disconnected after the grid
     - ``ERROR: 1 supply pins are not connected``

The first version of the endpoint check looked for the plural message
only and let the single unconstrained endpoint pass. It now matches both.

The floorplan check has its own test, ``tests/check_floorplan_test.sh``,
which passes a good pin plan and expects the failure on a partition with
``lane_in_data[0]`` on the south edge.
