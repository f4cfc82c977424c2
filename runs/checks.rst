Own checks on the routed levels
===============================

The project's own checks ran on the routed lane L19 and top D27, the layouts
of the whole sign-off runs recorded for release 2.1 (``crosstalk.rst``), with
extracted parasitics at both levels: ``make flat-timing vt-share scan-shift
exceptions targets buffers``. Both levels' parasitics come from the
sign-off's own extraction (``recovery.rst``, ``top_reset.rst``). ``make
crosstalk`` ran on the same layouts; its figures are in ``crosstalk.rst``.

Flat timing across the hierarchy
--------------------------------

The top's netlist with the eight lanes' netlists and parasitics, all three
modes, one corner a session.

::


  flat: slow func core_clk mean register arrival 456.4 ps (not judged)
  flat: slow shift scan_clk mean register arrival 491.7 ps (not judged)
  flat: slow func setup wns 68.4 ps tns 0.0 ps, hold wns 16.6 ps tns 0.0 ps
  flat: slow func east outputs hold 100.1 ps (not judged apart)
  flat: slow func AHB outputs hold 241.4 ps (not judged apart)
  flat: slow shift setup wns 500.5 ps tns 0.0 ps, hold wns 16.6 ps tns 0.0 ps
  flat: slow shift east outputs hold 101.0 ps (not judged apart)
  flat: slow shift AHB outputs hold 186.0 ps (not judged apart)
  flat: slow core_clk insertion 510.8 ps (limit 600) ..., skew 55.2 ps (limit 100) over 41629 sinks, earliest 455.6 ps at u_merge_x.beat_data[292]$_DFF_P_/CLK
  flat: slow count chain BUFx12f_ASAP7_75t_SL 15.1 ps, mean of 15
  flat: slow passed
  flat: fast func core_clk mean register arrival 293.4 ps (not judged)
  flat: fast shift scan_clk mean register arrival 311.0 ps (not judged)
  flat: fast func setup wns 116.2 ps tns 0.0 ps, hold wns 5.3 ps tns 0.0 ps
  flat: fast func east outputs hold 27.0 ps (not judged apart)
  flat: fast func AHB outputs hold 117.5 ps (not judged apart)
  flat: fast shift setup wns 761.2 ps tns 0.0 ps, hold wns 5.3 ps tns 0.0 ps
  flat: fast shift east outputs hold 28.0 ps (not judged apart)
  flat: fast shift AHB outputs hold 63.8 ps (not judged apart)
  flat: fast core_clk insertion 333.3 ps (limit 600) ..., skew 51.9 ps (limit 100) over 41629 sinks, earliest 281.4 ps at u_coef_bcast.u_coef_bank0.u_bank/clk
  flat: fast count chain BUFx12f_ASAP7_75t_SL 9.4 ps, mean of 15
  flat: fast passed

The worst hold at FF, +5.3 ps in every mode, is a scan hop inside the lanes,
as in the lane's own sign-off. The AHB outputs keep +63.8 ps of hold in the
test modes now that their registers' tree is balanced to the top's core
registers (``crosstalk.rst``). The least setup slack at SS, +68.4 ps, is the
lanes' own worst path; the 1 ns bound from ``core_rst_n`` runs on the fixed
reset chain (``top_reset.rst``). Flat timing also prints the worst hold of the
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
0     142.0 / 79.9 ps    17.1 / 10.0 ps     17.5 / 13.0 ps     -21.3 to -13.3    +9.8 to +18.8
1     141.9 / 79.9 ps    17.2 / 10.0 ps     17.5 / 13.0 ps     -21.0 to -13.0    +10.0 to +19.0
2     142.3 / 80.0 ps    17.1 / 10.0 ps     17.5 / 13.0 ps     -21.0 to -13.0    +10.1 to +19.1
3     142.0 / 79.9 ps    17.1 / 10.0 ps     17.5 / 13.0 ps     -20.7 to -12.7    +10.3 to +19.3
4     141.9 / 79.8 ps    17.2 / 10.0 ps     17.5 / 13.0 ps     -18.4 to -10.4    +12.3 to +21.3
5     142.2 / 80.0 ps    17.1 / 10.0 ps     17.5 / 13.0 ps     -18.7 to -10.7    +12.1 to +21.1
6     142.0 / 79.9 ps    17.1 / 10.0 ps     17.5 / 13.0 ps     -18.4 to -10.4    +12.3 to +21.3
7     141.9 / 79.8 ps    17.2 / 10.0 ps     17.5 / 13.0 ps     -18.2 to -10.2    +12.4 to +21.4
====  =================  =================  =================  ================  ================

The limits are 200 ps of insertion, 30 ps of capture skew, 80 ps of domain
skew and 30 ps either way of offset; the offsets keep 8.6 ps of the limit at
FF and 8.7 ps at SS. Each lane's core clock arrives at its pin within 3.0 ps
of the others at SS. Flat timing also prints each lane's decision window with the
constraints' 5% derates taken apart, the early core clock against the late
data and the late core clock against the early data, which no limit judges.
Over all lanes it spans -88.1 to +65.3 ps at SS and -31.1 to +63.8 ps at FF
(-78.6 to +75.9 ps and -31.0 to +63.3 ps in D17). ``link_clocks.rst`` gives
each lane's rise against fall insertion and the capture window's slack.

SLVT share, scan shift, exceptions and targets
----------------------------------------------

::

  vt: cde_lane      SLVT   3397 of  26106 cells,  13.0% (limit 25%)
  vt: cde_top       SLVT    585 of  11049 cells,   5.3% (limit 25%)
  vt: whole design  SLVT  27761 of 219897 cells,  12.6% (limit 25%)
  vt: cells: cde_lane 26106 logic, 396 spare; cde_top 11049 logic, 180 spare; whole design 219897 logic, 3348 spare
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
  buffers: cde_lane 26502 standard cells, 1227 hold buffers on 544 chains
  buffers: cde_lane passed
  buffers: cde_top 11229 standard cells, 1429 hold buffers on 804 chains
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
the lane and 47.0 um in the top.

Each check was seen to fail on a damaged input when it was written: a
truncated SPEF and an empty build folder (flat timing), a netlist with its
RVT cells made SLVT (SLVT share), a flop with its scan enable tied low (scan
shift, exceptions), constraints with an extra hold cut onto an ordinary
register (exceptions), and a truncated netlist, a hold buffer driving a scan
enable and a hold buffer under another name (buffers).

The repair buffers of both routed levels are counted, and their hold chains
classed, by ``make buffers`` (``buffers.rst``), which judges no limit.
