Own checks on the routed levels
===============================

The project's own checks ran on the routed lane L12 and top D12, the layouts
of the whole sign-off runs of release 1.3 (``recovery.rst``), with extracted
parasitics at both levels: ``make flat-timing vt-share scan-shift exceptions
targets buffers``.

Flat timing across the hierarchy
--------------------------------

The top's netlist with the eight lanes' netlists and parasitics, all three
modes, one corner a session.

::

  flat: slow func setup wns 70.1 ps tns 0.0 ps, hold wns 13.3 ps tns 0.0 ps
  flat: slow shift setup wns 373.4 ps tns 0.0 ps, hold wns 13.3 ps tns 0.0 ps
  flat: slow capture setup wns 373.4 ps tns 0.0 ps, hold wns 13.3 ps tns 0.0 ps
  flat: slow core_clk insertion 499.9 ps (limit 600) ..., skew 49.0 ps (limit 100) over 40157 sinks, earliest 450.9 ps at u_merge_x.beat_data[510]$_DFF_P_/CLK
  flat: slow passed
  flat: fast func setup wns 119.5 ps tns 0.0 ps, hold wns 5.1 ps tns 0.0 ps
  flat: fast func east outputs hold 29.8 ps (not judged apart)
  flat: fast shift setup wns 695.6 ps tns 0.0 ps, hold wns 0.8 ps tns 0.0 ps
  flat: fast shift east outputs hold 32.0 ps (not judged apart)
  flat: fast core_clk insertion 311.4 ps (limit 600) ..., skew 37.8 ps (limit 100) over 40157 sinks, earliest 273.6 ps at u_merge_x.beat_data[510]$_DFF_P_/CLK
  flat: fast passed

The worst hold at FF in the test modes is the AHB output ``hrdata[13]`` at
+0.8 ps (README, Open items). Flat timing now prints the worst hold of the east outputs (``outx_*`` and
``outy_*``) in each mode; ``capture`` gives the same figures as ``shift``.

Forwarded clocks and decision offset, every lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Insertion from the top's pin to the 66 capture flops, skew among them, skew
across the lane's link domain (103 sinks), and the block count's decision
offset over its three bits and both data edges.

====  =================  =================  =================  ================  ================
lane  insertion SS / FF  capture skew       domain skew        offset SS (ps)    offset FF (ps)
====  =================  =================  =================  ================  ================
0     147.0 / 84.2 ps    17.0 / 9.5 ps      17.0 / 9.5 ps      -9.5 to -5.9      +13.8 to +19.8
1     146.5 / 83.8 ps    17.1 / 9.5 ps      17.1 / 9.5 ps      -8.9 to -5.3      +14.2 to +20.3
2     146.7 / 83.9 ps    17.0 / 9.5 ps      17.0 / 9.5 ps      -8.7 to -5.1      +14.3 to +20.4
3     147.0 / 84.2 ps    17.0 / 9.5 ps      17.0 / 9.5 ps      -8.9 to -5.3      +14.2 to +20.2
4     147.1 / 84.2 ps    17.0 / 9.5 ps      17.0 / 9.5 ps      -10.1 to -6.4     +13.4 to +19.4
5     146.5 / 83.8 ps    17.1 / 9.5 ps      17.1 / 9.5 ps      -9.5 to -5.9      +13.8 to +19.8
6     146.7 / 83.9 ps    17.0 / 9.5 ps      17.0 / 9.5 ps      -9.6 to -6.0      +13.7 to +19.7
7     147.0 / 84.1 ps    17.0 / 9.5 ps      17.0 / 9.5 ps      -9.9 to -6.3      +13.5 to +19.5
====  =================  =================  =================  ================  ================

The limits are 200 ps of insertion, 30 ps of capture skew, 80 ps of domain
skew and 30 ps either way of offset; the offsets keep 9.6 ps of the limit at
FF. Each lane's core clock arrives at its pin within 1.1 ps of the others at
SS. Flat timing also prints each lane's decision window with the
constraints' 5% derates taken apart, the early core clock against the late
data and the late core clock against the early data, which no limit judges.
Over all lanes it spans -77.2 to +68.5 ps at SS and -27.2 to +60.8 ps at FF
(-103 to +76 ps and -45 to +71 ps in D11). ``link_clocks.rst`` gives each
lane's rise against fall insertion and the capture window's slack.

SLVT share, scan shift, exceptions and targets
----------------------------------------------

::

  vt: cde_lane      SLVT   3122 of  24134 cells,  12.9% (limit 25%)
  vt: cde_top       SLVT    293 of  10151 cells,   2.9% (limit 25%)
  vt: whole design  SLVT  25269 of 203223 cells,  12.4% (limit 25%)
  vt: cells: cde_lane 24134 logic, 396 spare; cde_top 10151 logic, 180 spare; whole design 203223 logic, 3348 spare
  scan: cde_lane passed, 2 chains and 3 flops with a reset
  scan: cde_top passed, 18 chains and 3 flops with a reset
  exceptions: cde_lane func passed
  exceptions: cde_lane shift passed
  exceptions: cde_lane capture passed
  exceptions: cde_top func passed
  exceptions: cde_top shift passed
  exceptions: cde_top capture passed
  targets: 4872 of 4872 flops on chains (100.00%), 0 on none, and 33 spare flops
  targets: cde_lane meets its floorplan and scan targets
  targets: 2345 of 2345 flops on chains (100.00%), 0 on none, and 15 spare flops
  targets: cde_top meets its floorplan and scan targets
  buffers: cde_lane passed
  buffers: cde_top passed

Every chain of the lane alone and all 18 chains of the top, lanes inside, gave
back a 127-bit pattern after their length: 4,769 flops in a lane's core chain
(150 of them with a reset) and 103 in its link chain (39), both inverting, and
1,939 in the top's core chain (61) and 406 in its hclk chain (125). The
named flops with a reset (``u_core_reset.stage[1]``, ``u_link_reset.stage[0]``
and ``u_link_rx.block_count_gray[0]`` in the lane, ``u_hclk_reset_sync.stage[1]``,
``u_ahb_regs.hresp`` and ``u_lane3.u_core_reset.stage[1]`` in the top) passed
the pattern on. The simulation has no delays, so it shows the stitching and
not shift timing; shift timing is in the ``shift`` mode of flat timing and
sign-off. The farthest logic cell from a spare cluster lies 14.5 um away in
the lane and 47.1 um in the top.

Each check was seen to fail on a damaged input when it was written: a
truncated SPEF and an empty build folder (flat timing), a netlist with its
RVT cells made SLVT (SLVT share), a flop with its scan enable tied low (scan
shift, exceptions), constraints with an extra hold cut onto an ordinary
register (exceptions), and a truncated netlist, a hold buffer driving a scan
enable and a hold buffer under another name (buffers).

The repair buffers of both routed levels are counted, and their hold chains
classed, by ``make buffers`` (``buffers.rst``), which judges no limit.
