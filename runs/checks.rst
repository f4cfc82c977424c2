Own checks on the routed levels
===============================

The project's own checks ran on the routed lane (run L3, which passed its
whole sign-off) and the routed top (run C3, before the one buffer of the
last stage that ``final_signoff.rst`` describes), with extracted parasitics
at both levels: ``make vt-share scan-shift flat-timing`` with three threads.

SLVT share
----------

::

  vt: cde_lane      SLVT   4952 of  28489 cells,  17.4% (limit 25%)
  vt: cde_top       SLVT   2347 of  13282 cells,  17.7% (limit 25%)
  vt: whole design  SLVT  41963 of 241194 cells,  17.4% (limit 25%)
  vt: passed

Scan shift
----------

Every chain of the lane alone and all 18 chains of the top, lanes inside, gave
back a 127-bit pattern after their length; the lane's core chain holds 4,803
flops and inverts, its link chain 64. The simulation has no delays, so it
shows the stitching and not shift timing.

::

  scan: cde_lane passed, 2 chains
  scan: cde_top chain 16 with 1878 flops, not inverting, 127 of 127 bits back after 1878 cycles
  scan: cde_top chain 17 with 281 flops, inverting, 127 of 127 bits back after 281 cycles
  scan: cde_top passed, 18 chains

Flat timing across the hierarchy
--------------------------------

The top's netlist with the eight lanes' netlists and parasitics, both modes,
one corner a session.

::

  flat: slow func setup wns 68.1 ps tns 0.0 ps, hold wns 27.7 ps tns 0.0 ps
  flat: slow shift setup wns 139.8 ps tns 0.0 ps, hold wns 27.4 ps tns 0.0 ps
  flat: slow core_clk insertion 551.4 ps (limit 600) ... skew 79.1 ps (limit 100) over 41629 sinks
  flat: slow lane 0 lnk0_clk capture insertion 190.4 ps (limit 200), skew 20.5 ps (limit 30) ...
  flat: slow lane 7 lnk7_clk capture insertion 221.4 ps (limit 200), skew 24.7 ps (limit 30) ...
  flat: slow lane 0 decision offset 229.3 to 299.8 ps (limit +-30)
  flat: fast func setup wns 139.9 ps tns 0.0 ps, hold wns -17.1 ps tns -2856.0 ps
  flat: fast shift setup wns 301.8 ps tns 0.0 ps, hold wns 4.9 ps tns 0.0 ps

=========================================  ===============  ===============  ==========
figure                                     slow             fast             limit
=========================================  ===============  ===============  ==========
func setup / hold WNS                      +68.1 / +27.7    +139.9 / -17.1   0
shift setup / hold WNS                     +139.8 / +27.4   +301.8 / +4.9    0
core_clk insertion                         551.4 ps         374.3 ps         600 ps
core_clk skew, both levels                 79.1 ps          78.8 ps          100 ps
lnk_clk capture insertion, lanes 0 to 6    190 ps           104 ps           200 ps
lnk_clk capture insertion, lane 7          221.4 ps         127.0 ps         200 ps
capture and domain skew, worst lane        24.7 ps          10.2 ps          30 / 80 ps
decision offset, all lanes                 +186 to +302 ps  +162 to +232 ps  +-30 ps
=========================================  ===============  ===============  ==========

Three misses remain, each in the pending list.

* Fast-corner hold on the east outputs, 17.1 ps, for example from
  ``u_merge_y.out_data[86]``. The output budget counts from the mean core
  arrival, which flat timing takes over every register of both levels; the
  top's merge registers sit 88 ps before the lanes' leaves, so their outputs
  change early against that mean. The top's own sign-off, which takes the
  mean over the top's registers, passes.
* Lane 7's forwarded clock reaches its capture flops in 221 ps at SS, 31 ps
  later than in the other lanes, whose lanes are the same layout; the extra
  delay lies in the top's part of the path, which this session did not trace
  further.
* The block-count decision offset. The core clock reaches the first
  synchronizer stage about 250 ps later than the top's pins, through the
  top's spine, while the forwarded clock passes only the top's mux, so the
  first stage decides 160 to 300 ps after the pin-referred edge. No delay has
  been matched on the count path yet; the offset that the lane alone shows
  (within 17 ps, ``make count-offset``) comes from its own trees and leaves
  out the top's part.

Each check was seen to fail on a damaged input when it was written: a
truncated SPEF and an empty build folder (flat timing), a netlist with its
RVT cells made SLVT (SLVT share), and a flop with its scan enable tied low
(scan shift).
