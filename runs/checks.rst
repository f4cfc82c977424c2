Own checks on the routed levels
===============================

The project's own checks ran on the routed lane L17 and top D17, the layouts
of the whole sign-off runs of release 2.0 at W = 10 (``width10.rst``), with
extracted parasitics at both levels: ``make flat-timing vt-share scan-shift
exceptions targets buffers``. The lane's parasitics come from the sign-off's
own extraction (``recovery.rst``).

Flat timing across the hierarchy
--------------------------------

The top's netlist with the eight lanes' netlists and parasitics, all three
modes, one corner a session.

::

  flat: slow func core_clk mean register arrival 467.0 ps (not judged)
  flat: slow shift scan_clk mean register arrival 499.7 ps (not judged)
  flat: slow func setup wns 27.1 ps tns 0.0 ps, hold wns 16.6 ps tns 0.0 ps
  flat: slow shift setup wns 304.9 ps tns 0.0 ps, hold wns 16.6 ps tns 0.0 ps
  flat: slow core_clk insertion 539.7 ps (limit 600) ..., skew 57.7 ps (limit 100) over 41629 sinks, earliest 482.1 ps at u_lane4/u_input_bank3.u_bank/rclk
  flat: slow count chain BUFx12f_ASAP7_75t_SL 15.1 ps, mean of 15
  flat: slow passed
  flat: fast func core_clk mean register arrival 293.5 ps (not judged)
  flat: fast shift scan_clk mean register arrival 309.6 ps (not judged)
  flat: fast func setup wns 115.6 ps tns 0.0 ps, hold wns 5.2 ps tns 0.0 ps
  flat: fast func east outputs hold 41.6 ps (not judged apart)
  flat: fast func AHB outputs hold 234.9 ps (not judged apart)
  flat: fast shift setup wns 675.1 ps tns 0.0 ps, hold wns 5.2 ps tns 0.0 ps
  flat: fast shift east outputs hold 43.8 ps (not judged apart)
  flat: fast shift AHB outputs hold 29.5 ps (not judged apart)
  flat: fast core_clk insertion 332.5 ps (limit 600) ..., skew 36.7 ps (limit 100) over 41629 sinks, earliest 295.9 ps at u_coef_bcast.u_coef_bank0.u_bank/clk
  flat: fast count chain BUFx12f_ASAP7_75t_SL 9.4 ps, mean of 15
  flat: fast passed

The worst hold at FF, +5.2 ps in every mode, is a scan hop inside the lanes
(``g_multiplier[1].u_cmul.real_by_real[1]``), as in the lane's own sign-off.
The AHB outputs, +0.8 ps in D12, keep +29.5 ps in the test modes now that
the top counts them from the mean register of both levels. The least setup
slack at SS is the 1 ns bound from ``core_rst_n`` to lane 7's first reset
stage (README, Open items). Flat timing also prints the worst hold of the
east and AHB outputs, the mean register arrival from which the output
budgets count, and the delay of each count chain master; ``capture`` gives
the same figures as ``shift``.

Forwarded clocks and decision offset, every lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Insertion from the top's pin to the 66 capture flops, skew among them, skew
across the lane's link domain (103 sinks), and the block count's decision
offset over its three bits and both data edges.

====  =================  =================  =================  ================  ================
lane  insertion SS / FF  capture skew       domain skew        offset SS (ps)    offset FF (ps)
====  =================  =================  =================  ================  ================
0     141.4 / 79.6 ps    17.2 / 10.0 ps     17.5 / 13.0 ps     -7.7 to +0.3      +11.7 to +20.7
1     141.3 / 79.5 ps    17.3 / 10.0 ps     17.5 / 13.0 ps     -7.5 to +0.5      +11.9 to +20.9
2     141.6 / 79.7 ps    17.2 / 10.0 ps     17.5 / 13.0 ps     -8.2 to -0.2      +11.4 to +20.4
3     141.4 / 79.6 ps    17.2 / 10.0 ps     17.5 / 13.0 ps     -7.9 to +0.1      +11.6 to +20.6
4     141.4 / 79.5 ps    17.3 / 10.0 ps     17.5 / 13.0 ps     -9.0 to -1.1      +10.8 to +19.8
5     141.6 / 79.7 ps    17.2 / 10.0 ps     17.5 / 13.0 ps     -9.2 to -1.2      +10.8 to +19.8
6     141.4 / 79.6 ps    17.2 / 10.0 ps     17.5 / 13.0 ps     -8.9 to -0.9      +10.9 to +19.9
7     141.4 / 79.5 ps    17.3 / 10.0 ps     17.5 / 13.0 ps     -8.7 to -0.7      +11.0 to +20.0
====  =================  =================  =================  ================  ================

The limits are 200 ps of insertion, 30 ps of capture skew, 80 ps of domain
skew and 30 ps either way of offset; the offsets keep 9.1 ps of the limit at
FF. Each lane's core clock arrives at its pin within 1.4 ps of the others at
SS. Flat timing also prints each lane's decision window with the
constraints' 5% derates taken apart, the early core clock against the late
data and the late core clock against the early data, which no limit judges.
Over all lanes it spans -78.6 to +75.9 ps at SS and -31.0 to +63.3 ps at FF
(-77.2 to +68.5 ps and -27.2 to +60.8 ps in D12). ``link_clocks.rst`` gives
each lane's rise against fall insertion and the capture window's slack.

SLVT share, scan shift, exceptions and targets
----------------------------------------------

::

  vt: cde_lane      SLVT   3251 of  25678 cells,  12.7% (limit 25%)
  vt: cde_top       SLVT    269 of  10067 cells,   2.7% (limit 25%)
  vt: whole design  SLVT  26277 of 215491 cells,  12.2% (limit 25%)
  vt: cells: cde_lane 25678 logic, 396 spare; cde_top 10067 logic, 180 spare; whole design 215491 logic, 3348 spare
  scan: cde_lane passed, 2 chains and 3 flops with a reset
  scan: cde_top passed, 18 chains and 3 flops with a reset
  exceptions: cde_lane func passed
  exceptions: cde_lane shift passed
  exceptions: cde_lane capture passed
  exceptions: cde_top func passed
  exceptions: cde_top shift passed
  exceptions: cde_top capture passed
  targets: 5056 of 5056 flops on chains (100.00%), 0 on none, and 33 spare flops
  targets: cde_lane meets its floorplan and scan targets
  targets: 2345 of 2345 flops on chains (100.00%), 0 on none, and 15 spare flops
  targets: cde_top meets its floorplan and scan targets
  buffers: cde_lane 26074 standard cells, 799 hold buffers on 429 chains
  buffers: cde_lane passed
  buffers: cde_top 10247 standard cells, 300 hold buffers on 75 chains
  buffers: cde_top passed

Every chain of the lane alone and all 18 chains of the top, lanes inside, gave
back a 127-bit pattern after their length: 4,953 flops in a lane's core chain
and 103 in its link chain, both inverting, and 1,939 in the top's core chain
and 406 in its hclk chain. The named flops with a reset
(``u_core_reset.stage[1]``, ``u_link_reset.stage[0]`` and
``u_link_rx.block_count_gray[0]`` in the lane, ``u_hclk_reset_sync.stage[1]``,
``u_ahb_regs.hresp`` and ``u_lane3.u_core_reset.stage[1]`` in the top) passed
the pattern on. The simulation has no delays, so it shows the stitching and
not shift timing; shift timing is in the ``shift`` mode of flat timing and
sign-off. The farthest logic cell from a spare cluster lies 15.0 um away in
the lane and 48.0 um in the top.

Each check was seen to fail on a damaged input when it was written: a
truncated SPEF and an empty build folder (flat timing), a netlist with its
RVT cells made SLVT (SLVT share), a flop with its scan enable tied low (scan
shift, exceptions), constraints with an extra hold cut onto an ordinary
register (exceptions), and a truncated netlist, a hold buffer driving a scan
enable and a hold buffer under another name (buffers).

The repair buffers of both routed levels are counted, and their hold chains
classed, by ``make buffers`` (``buffers.rst``), which judges no limit.
