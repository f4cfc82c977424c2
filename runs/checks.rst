Own checks on the routed levels
===============================

The project's own checks ran on the routed lane L10 and top D10, the layouts
of the whole sign-off runs in ``final_signoff.rst``, with extracted parasitics at
both levels: ``make flat-timing vt-share scan-shift exceptions targets``.

Flat timing across the hierarchy
--------------------------------

The top's netlist with the eight lanes' netlists and parasitics, both modes,
one corner a session.

::

  flat: slow func setup wns 64.6 ps tns 0.0 ps, hold wns 33.6 ps tns 0.0 ps
  flat: slow shift setup wns 436.3 ps tns 0.0 ps, hold wns 33.6 ps tns 0.0 ps
  flat: slow core_clk insertion 560.9 ps (limit 600) ..., skew 54.1 ps (limit 100) over 40157 sinks, earliest 506.8 ps at u_coef_bcast.u_coef_bank1.u_bank/clk
  flat: slow passed
  flat: fast func setup wns 123.3 ps tns 0.0 ps, hold wns 1.1 ps tns 0.0 ps
  flat: fast shift setup wns 713.8 ps tns 0.0 ps, hold wns 3.9 ps tns 0.0 ps
  flat: fast core_clk insertion 350.8 ps (limit 600) ..., skew 56.0 ps (limit 100) over 40157 sinks, earliest 294.8 ps at u_coef_bcast.u_coef_bank1.u_bank
  flat: fast passed

The worst hold at FF is the east output ``outx_data[42]`` at +1.1 ps in the
``func`` mode, against +4.5 ps in D9. The layout keeps 10 ps of output hold
beyond the constraints' budget, and the clock that flat timing gives the
outputs arrives later than the one of the top's own session. The earliest
sink is now a coefficient bank's clock pin (506.8 ps at SS), where D9's was a
merge register (516.6 ps), so the skew across both levels rose from 42 to
54 ps.

Forwarded clocks and decision offset, every lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Insertion from the top's pin to the 66 capture flops, skew among them, skew
across the lane's link domain (103 sinks), and the block count's decision
offset over its three bits and both data edges.

====  =================  =================  =================  ================  ================
lane  insertion SS / FF  capture skew       domain skew        offset SS (ps)    offset FF (ps)
====  =================  =================  =================  ================  ================
0     149.1 / 84.8 ps    16.4 / 9.2 ps      16.4 / 9.2 ps      -20.0 to -10.4    -4.1 to +8.1
1     148.5 / 84.4 ps    16.5 / 9.2 ps      16.5 / 9.2 ps      -17.4 to -7.8     -2.0 to +10.3
2     148.7 / 84.5 ps    16.4 / 9.2 ps      16.4 / 9.2 ps      -13.3 to -3.7     +0.6 to +12.9
3     148.9 / 84.7 ps    16.4 / 9.2 ps      16.4 / 9.2 ps      -11.6 to -2.1     +2.1 to +14.3
4     149.1 / 84.8 ps    16.4 / 9.2 ps      16.4 / 9.2 ps      -14.6 to -5.0     +0.7 to +13.0
5     148.5 / 84.5 ps    16.5 / 9.2 ps      16.5 / 9.2 ps      -14.0 to -4.4     +1.1 to +13.4
6     149.0 / 84.7 ps    16.4 / 9.2 ps      16.4 / 9.2 ps      -9.0 to +0.6      +5.7 to +18.0
7     148.8 / 84.7 ps    16.4 / 9.2 ps      16.4 / 9.2 ps      -13.0 to -3.5     +2.0 to +14.3
====  =================  =================  =================  ================  ================

The limits are 200 ps of insertion, 30 ps of capture skew, 80 ps of domain
skew and 30 ps either way of offset. Flat timing also prints each lane's
decision window with the constraints' 5% derates taken apart, the early core
clock against the late data and the late core clock against the early data,
which no limit judges. Over all lanes it spans -94 to +77 ps at SS (lane 0
-93.8 to +65.8, lane 6 -84.2 to +76.8) and -49 to +62 ps at FF. This was run
on the same layouts after the records above, from commit ebd2595.
``link_clocks.rst`` gives each lane's rise against fall insertion and the
capture window's slack.

SLVT share, scan shift, exceptions and targets
----------------------------------------------

::

  vt: cde_lane      SLVT   4888 of  26766 cells,  18.3% (limit 25%)
  vt: cde_top       SLVT    290 of  11396 cells,   2.5% (limit 25%)
  vt: whole design  SLVT  39394 of 225524 cells,  17.5% (limit 25%)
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
