Own checks on the routed levels
===============================

The project's own checks ran on the routed lane L30 and top D41, the layouts
of the whole sign-off runs recorded for release 2.3 (``crosstalk.rst``), with
extracted parasitics at both levels: ``make flat-timing vt-share scan-shift
exceptions targets buffers``. Both levels' parasitics come from the
sign-off's own extraction (``recovery.rst``, ``top_reset.rst``). ``make
crosstalk`` ran on the same layouts and passed; its figures are in
``crosstalk.rst``.

Flat timing across the hierarchy
--------------------------------

The top's netlist with the eight lanes' netlists and parasitics, all three
modes, one corner a session.

::

  flat: slow func core_clk mean register arrival 452.8 ps (not judged)
  flat: slow shift scan_clk mean register arrival 485.6 ps (not judged)
  flat: slow func setup wns 108.2 ps tns 0.0 ps, hold wns 27.3 ps tns 0.0 ps
  flat: slow func east outputs hold 96.0 ps (not judged apart)
  flat: slow func AHB outputs hold 237.7 ps (not judged apart)
  flat: slow shift setup wns 584.0 ps tns 0.0 ps, hold wns 27.3 ps tns 0.0 ps
  flat: slow core_clk insertion 543.5 ps (limit 600) ..., skew 79.4 ps (limit 100) over 41629 sinks, earliest 464.1 ps at u_coef_bcast.u_coef_bank0.u_bank/clk
  flat: slow count chain BUFx12f_ASAP7_75t_SL 14.8 ps, mean of 16
  flat: slow count chain INVx3_ASAP7_75t_SL 7.1 ps, mean of 2
  flat: slow count chain BUFx12f_ASAP7_75t_L 16.9 ps, mean of 1
  flat: slow count chain BUFx6f_ASAP7_75t_SL 13.7 ps, mean of 1
  flat: slow passed
  flat: fast func core_clk mean register arrival 290.5 ps (not judged)
  flat: fast func setup wns 114.2 ps tns 0.0 ps, hold wns 9.2 ps tns 0.0 ps
  flat: fast func east outputs hold 27.7 ps (not judged apart)
  flat: fast func AHB outputs hold 113.2 ps (not judged apart)
  flat: fast shift setup wns 784.1 ps tns 0.0 ps, hold wns 9.2 ps tns 0.0 ps
  flat: fast shift east outputs hold 28.7 ps (not judged apart)
  flat: fast shift AHB outputs hold 65.4 ps (not judged apart)
  flat: fast core_clk insertion 342.2 ps (limit 600) ..., skew 56.6 ps (limit 100) over 41629 sinks, earliest 285.7 ps at u_coef_bcast.u_coef_bank0.u_bank/clk
  flat: fast passed

The latest core clock sink at both corners is a first stage of the block
count, whose clock runs from the lane tree's root through five RVT buffers
(specification, section Block count). The least setup slack at SS, +108.2 ps,
lies inside the lanes, and the least hold at FF, +9.2 ps, at a scan hop of
the top's merge (``u_merge_x.beat_data[92]`` to ``beat_data[10]``). Flat timing also
prints the worst hold of the east and AHB outputs, the mean register arrival
from which the output budgets count, and the delay of each count chain
master; ``capture`` gives the same figures as ``shift``.

Forwarded clocks and decision offset, every lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Insertion from the top's pin to the 66 capture flops, skew among them, skew
across the lane's link domain (103 sinks), and the block count's decision
offset over its three bits and both data edges.

====  =================  =================  =================  ================  ================
lane  insertion SS / FF  capture skew       domain skew        offset SS (ps)    offset FF (ps)
====  =================  =================  =================  ================  ================
0     139.0 / 78.2 ps    18.5 / 9.2 ps      19.1 / 12.5 ps     +11.5 to +12.4    +19.4 to +23.4
1     138.8 / 78.1 ps    18.5 / 9.2 ps      19.1 / 12.5 ps     +11.8 to +12.7    +19.6 to +23.6
2     139.0 / 78.2 ps    18.5 / 9.2 ps      19.1 / 12.5 ps     +11.8 to +12.8    +19.7 to +23.7
3     138.9 / 78.2 ps    18.5 / 9.2 ps      19.1 / 12.5 ps     +12.0 to +12.9    +19.8 to +23.8
4     138.8 / 78.1 ps    18.5 / 9.2 ps      19.1 / 12.5 ps     +13.6 to +14.5    +21.3 to +25.3
5     139.0 / 78.2 ps    18.5 / 9.2 ps      19.1 / 12.5 ps     +13.6 to +14.5    +21.3 to +25.3
6     138.9 / 78.2 ps    18.5 / 9.2 ps      19.1 / 12.5 ps     +13.2 to +14.1    +21.0 to +25.0
7     138.8 / 78.1 ps    18.5 / 9.2 ps      19.1 / 12.5 ps     +13.3 to +14.2    +21.1 to +25.0
====  =================  =================  =================  ================  ================

The limits are 200 ps of insertion, 30 ps of capture skew, 80 ps of domain
skew and 30 ps either way of offset; without crosstalk the offsets keep
4.7 ps of the limit at FF, and with it (``crosstalk.rst``) -22.8 to -19.6 ps
at SS and -1.5 to +3.7 ps at FF. Flat timing also prints each lane's decision
window with the constraints' 5% derates taken apart, the early core clock
against the late data and the late core clock against the early data, which
no limit judges. Over all lanes it spans -59.0 to +90.3 ps at SS and -24.2 to
+68.7 ps at FF (-88.1 to +65.3 ps and -31.1 to +63.8 ps in D27). Its width is
set by the 5% derates on the two paths of about 500 ps each, the core clock's
through the spine and the data's through the link clock tree and the count
chain, which move the decision by about 50 ps either way at SS. ``link_clocks.rst`` gives each
lane's rise against fall insertion and the capture window's slack.

SLVT share, scan shift, exceptions and targets
----------------------------------------------

::

  vt: cde_lane      SLVT   5394 of  26727 cells,  20.2% (limit 25%)
  vt: cde_top       SLVT    399 of  11319 cells,   3.5% (limit 25%)
  vt: whole design  SLVT  43551 of 225135 cells,  19.3% (limit 25%)
  vt: cells: cde_lane 26727 logic, 396 spare; cde_top 11319 logic, 180 spare; whole design 225135 logic, 3348 spare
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
  buffers: cde_lane 27123 standard cells, 1274 hold buffers on 660 chains
  buffers: cde_lane passed
  buffers: cde_top 11499 standard cells, 1679 hold buffers on 1216 chains
  buffers: cde_top passed

``make buffers`` judges no limit. The top's 1,679 hold buffers are under the
1,760 of the aim, 250 more than D27's 1,429, on the merge registers' data
inputs (``buffers.rst``, section Release 2.3; 4,428 in D37). The lane's 1,274
are 47 more than L19's 1,227.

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
the lane and 46.9 um in the top.

Each check was seen to fail on a damaged input when it was written: a
truncated SPEF and an empty build folder (flat timing), a netlist with its
RVT cells made SLVT (SLVT share), a flop with its scan enable tied low (scan
shift, exceptions), constraints with an extra hold cut onto an ordinary
register (exceptions), and a truncated netlist, a hold buffer driving a scan
enable and a hold buffer under another name (buffers).

The repair buffers of both routed levels are counted, and their hold chains
classed, by ``make buffers`` (``buffers.rst``), which judges no limit.
