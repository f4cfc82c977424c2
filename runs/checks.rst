Own checks on the routed levels
===============================

The project's own checks ran on the routed lane L9 and top D9, the layouts of
the whole sign-off runs in ``final_signoff.rst``, with extracted parasitics at
both levels: ``make flat-timing vt-share scan-shift exceptions targets``.

Flat timing across the hierarchy
--------------------------------

The top's netlist with the eight lanes' netlists and parasitics, both modes,
one corner a session.

::

  flat: slow func setup wns 50.6 ps tns 0.0 ps, hold wns 31.0 ps tns 0.0 ps
  flat: slow shift setup wns 404.7 ps tns 0.0 ps, hold wns 31.0 ps tns 0.0 ps
  flat: slow core_clk insertion 558.5 ps (limit 600) ..., skew 41.9 ps (limit 100) over 40157 sinks
  flat: slow passed
  flat: fast func setup wns 119.9 ps tns 0.0 ps, hold wns 4.5 ps tns 0.0 ps
  flat: fast shift setup wns 715.3 ps tns 0.0 ps, hold wns 7.7 ps tns 0.0 ps
  flat: fast core_clk insertion 345.5 ps (limit 600) ..., skew 43.1 ps (limit 100) over 40157 sinks
  flat: fast passed

Forwarded clocks and decision offset, every lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Insertion from the top's pin to the 66 capture flops, skew among them, skew
across the lane's link domain (103 sinks), and the block count's decision
offset over its three bits and both data edges.

====  =================  =================  =================  ================  ================
lane  insertion SS / FF  capture skew       domain skew        offset SS (ps)    offset FF (ps)
====  =================  =================  =================  ================  ================
0     148.5 / 84.3 ps    16.3 / 9.1 ps      16.3 / 9.1 ps      -20.0 to -10.7    -5.1 to +7.2
1     147.7 / 83.9 ps    16.4 / 9.1 ps      16.4 / 9.1 ps      -17.7 to -8.5     -3.4 to +9.0
2     148.1 / 84.1 ps    16.3 / 9.1 ps      16.3 / 9.1 ps      -19.3 to -10.0    -4.0 to +8.3
3     148.1 / 84.2 ps    16.4 / 9.1 ps      16.4 / 9.1 ps      -19.2 to -9.9     -4.0 to +8.3
4     148.5 / 84.3 ps    16.3 / 9.1 ps      16.3 / 9.1 ps      -12.2 to -2.9     +0.2 to +12.6
5     148.0 / 84.0 ps    16.4 / 9.1 ps      16.4 / 9.1 ps      -11.2 to -1.9     +1.0 to +13.3
6     147.9 / 83.9 ps    16.4 / 9.1 ps      16.4 / 9.1 ps      -14.7 to -5.5     -1.5 to +10.9
7     148.3 / 84.2 ps    16.4 / 9.1 ps      16.4 / 9.1 ps      -12.7 to -3.4     +0.4 to +12.8
====  =================  =================  =================  ================  ================

The limits are 200 ps of insertion, 30 ps of capture skew, 80 ps of domain
skew and 30 ps either way of offset. ``link_clocks.rst`` gives each lane's
rise against fall insertion and the capture window's slack.

SLVT share, scan shift, exceptions and targets
----------------------------------------------

::

  vt: cde_lane      SLVT   5476 of  26672 cells,  20.5% (limit 25%)
  vt: cde_top       SLVT    789 of  11781 cells,   6.7% (limit 25%)
  vt: whole design  SLVT  44597 of 225157 cells,  19.8% (limit 25%)
  scan: cde_lane passed, 2 chains
  scan: cde_top passed, 18 chains
  exceptions: cde_lane func passed
  exceptions: cde_lane shift passed
  exceptions: cde_top func passed
  exceptions: cde_top shift passed
  targets: cde_lane meets its floorplan and scan targets
  targets: cde_top meets its floorplan and scan targets

Every chain of the lane alone and all 18 chains of the top, lanes inside, gave
back a 127-bit pattern after their length: 4,619 flops in a lane's core chain
(inverting), 64 in its link chain, 1,878 in the top's core chain and 281 in
its hclk chain. The simulation has no delays, so it shows the stitching and
not shift timing; shift timing is in the ``shift`` mode of flat timing and
sign-off. The lane places at 59.9% utilization from 53.0% at its floorplan.

Each check was seen to fail on a damaged input when it was written: a
truncated SPEF and an empty build folder (flat timing), a netlist with its
RVT cells made SLVT (SLVT share), a flop with its scan enable tied low (scan
shift, exceptions) and constraints with an extra hold cut onto an ordinary
register (exceptions).
