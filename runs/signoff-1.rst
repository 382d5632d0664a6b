signoff-1: layout and timing checks on the routed partition
===========================================================

The sign-off command ran on the routed partition of ``route-2`` with
``--only placement,macros,grid,routing,antenna,slack,clocks,electrical,parasitics,corners``
in 4 minutes. Eight groups passed, among them routing (no marker, open or
short), antenna, slack at every corner of both modes and clocks. Two
failed::

  parasitics  8 of 9315 loaded nets have no or partial parasitics (unrouted
              or open?): scan_out[0], scan_out[1], scan_out[2], scan_out[3],
              pass\[78\] and 3 more
  electrical  port_buffers: 133 ports meet logic with no buffer or pad
              between: add_data[0], add_data[1], ...

The eight nets are those of the four scan output buffers, which were named
after their ports (``scan_out[0]_buffer``). The nets are routed, but the
brackets in the instance name do not survive into the parasitics file as
the netlist spells them. The buffers are now named ``scan_out_0_buffer``
and so on.

The placement stage of both levels now puts a buffer on every port before
design repair.

With both changes the same check groups, with ``sdc`` and ``constrained``
added, passed on ``route-4``: see that record.
