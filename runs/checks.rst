Own checks on the routed levels
===============================

The project's own checks ran on the routed lane L11 and top D11, the layouts
of the whole sign-off runs in ``final_signoff.rst``, with extracted parasitics at
both levels: ``make flat-timing vt-share scan-shift exceptions targets``, from
commit 36b492d.

Flat timing across the hierarchy
--------------------------------

The top's netlist with the eight lanes' netlists and parasitics, all three
modes, one corner a session.

::

  flat: slow func setup wns 37.2 ps tns 0.0 ps, hold wns 28.3 ps tns 0.0 ps
  flat: slow shift setup wns 454.7 ps tns 0.0 ps, hold wns 28.3 ps tns 0.0 ps
  flat: slow capture setup wns 454.7 ps tns 0.0 ps, hold wns 28.3 ps tns 0.0 ps
  flat: slow core_clk insertion 567.7 ps (limit 600) ..., skew 69.6 ps (limit 100) over 40157 sinks, earliest 498.1 ps at u_merge_x.beat_data[259]$_DFF_P_/CLK
  flat: slow passed
  flat: fast func setup wns 73.2 ps tns 0.0 ps, hold wns 7.3 ps tns 0.0 ps
  flat: fast shift setup wns 739.0 ps tns 0.0 ps, hold wns 2.9 ps tns 0.0 ps
  flat: fast capture setup wns 739.0 ps tns 0.0 ps, hold wns 2.9 ps tns 0.0 ps
  flat: fast core_clk insertion 358.6 ps (limit 600) ..., skew 63.7 ps (limit 100) over 40157 sinks, earliest 294.9 ps at u_coef_bcast.u_coef_bank1.u_bank/clk
  flat: fast passed

The worst hold at FF in ``func`` is the east output ``outy_data[96]`` at
+7.3 ps, and in the test modes the AHB output ``hrdata[14]`` at +2.9 ps; the east
outputs keep +10.5 ps in ``shift`` and ``capture``. Those figures come from a
session of the top's netlist with the lanes linked in, one mode at a time,
reporting the worst hold path to ``outx_*`` and ``outy_*`` (a scratch script,
not a project check). The east output registers' leaf buffers are described
in ``closure.rst``.

Forwarded clocks and decision offset, every lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Insertion from the top's pin to the 66 capture flops, skew among them, skew
across the lane's link domain (103 sinks), and the block count's decision
offset over its three bits and both data edges.

====  =================  =================  =================  ================  ================
lane  insertion SS / FF  capture skew       domain skew        offset SS (ps)    offset FF (ps)
====  =================  =================  =================  ================  ================
0     144.1 / 81.6 ps    18.0 / 9.6 ps      18.6 / 9.8 ps      -29.7 to -26.8    -0.4 to +7.2
1     143.6 / 81.2 ps    18.1 / 9.6 ps      18.6 / 9.8 ps      -27.1 to -24.1    +1.7 to +9.4
2     143.8 / 81.3 ps    18.1 / 9.6 ps      18.6 / 9.8 ps      -23.6 to -20.7    +3.7 to +11.3
3     143.9 / 81.5 ps    18.1 / 9.6 ps      18.6 / 9.8 ps      -23.6 to -20.7    +3.6 to +11.2
4     144.1 / 81.6 ps    18.1 / 9.6 ps      18.6 / 9.8 ps      -26.2 to -23.2    +2.4 to +10.0
5     143.6 / 81.3 ps    18.1 / 9.6 ps      18.6 / 9.8 ps      -25.9 to -23.0    +2.5 to +10.2
6     143.9 / 81.4 ps    18.0 / 9.6 ps      18.6 / 9.8 ps      -9.3 to -6.3      +17.2 to +24.8
7     144.2 / 81.6 ps    18.0 / 9.6 ps      18.6 / 9.8 ps      -20.1 to -17.2    +7.5 to +15.1
====  =================  =================  =================  ================  ================

The limits are 200 ps of insertion, 30 ps of capture skew, 80 ps of domain
skew and 30 ps either way of offset. Lane 0 keeps 0.3 ps of the offset's
limit at SS. Flat timing also prints each lane's decision window with the
constraints' 5% derates taken apart, the early core clock against the late
data and the late core clock against the early data, which no limit judges.
Over all lanes it spans -103 to +76 ps at SS and -45 to +71 ps at FF.
``link_clocks.rst`` gives each lane's rise against fall insertion and the
capture window's slack.

SLVT share, scan shift, exceptions and targets
----------------------------------------------

::

  vt: cde_lane      SLVT   4591 of  26871 cells,  17.1% (limit 25%)
  vt: cde_top       SLVT   1922 of  13269 cells,  14.5% (limit 25%)
  vt: whole design  SLVT  38650 of 228237 cells,  16.9% (limit 25%)
  vt: cells: cde_lane 26871 logic, 396 spare; cde_top 13269 logic, 180 spare; whole design 228237 logic, 3348 spare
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
the lane and 46.9 um in the top.

Each check was seen to fail on a damaged input when it was written: a
truncated SPEF and an empty build folder (flat timing), a netlist with its
RVT cells made SLVT (SLVT share), a flop with its scan enable tied low (scan
shift, exceptions) and constraints with an extra hold cut onto an ordinary
register (exceptions).

The repair buffers of both routed levels are counted, and their hold chains
classed, by ``make buffers`` (``buffers.rst``), which judges no limit.
