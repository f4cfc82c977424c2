The top on the sign-off's extraction and the core reset chain
=============================================================

The top (D17) closed its last hold repair on the layout tool's extraction and passed its sign-off
with +4.8 ps of hold, under the flow's 5 ps margin. Flat timing of L17 and D17 read its least setup
slack, +27.1 ps at SS, on the 1 ns bound from ``core_rst_n`` to lane 7's first reset stage. The
runs of this record move the top's last repair to the sign-off's extraction (D18) and give the core
reset a fixed route down the lane column (D19). Both tops sit on L17, which did not change.

D17 was first built again from the head of ``main`` in a build folder of its own. The lane and the
top's routed DEF came out equal to those of release 2.0, and flat timing of the rebuild gives release
2.0's figures. The sign-off's figures of D17 were read on the files of release 2.0.

The last repair on the sign-off's extraction
--------------------------------------------

The end at +4.8 ps was a scan hop of the merge at FF in ``func``, ``u_merge_y.out_data[108]`` on
``SI`` from ``beat_data[310]``, which the flow's final report read at no less than +5.5 ps. The top
now does what the lane does (Repair buffers and the fixed core spine, section Hold on the sign-off's
extraction). The routed layout is extracted as the sign-off extracts it, the last repair reads that
SPEF ahead of the constraints, and the final layout is extracted the same way for ``final.spef`` and
reported in ``final_timing.log``. The output budgets are set as the stage reads the layout, now from
the SPEF, since placement estimates no longer replace given parasitics. The spine is held through
the incremental route as before. The reference register of the budgets moved from
``u_cfg_sync.event_holdoff[10]`` to ``u_coef_bcast.cfb_data[244]``, since it is now chosen with the
wires in place, as in the sign-off.

The last repair added one hold buffer, and the sign-off's hold rose to +7.4 ps with the flow's final
report at +7.44 ps at FF. Read on the same extraction, though, the spine reached the lane pins later
than before, by 16 ps at SS and 13 ps at FF (``core_clk`` pin arrival 330.8 against 345.6 ps at SS,
210.2 against 221.6 ps at FF, lane 0). The layout tool's extraction had read the clock trunks
lighter, and flat timing had read the top with it. The decision offsets rose with the spine to
+23.4 to +33.8 ps at FF, so flat timing fails D18::

  flat: fast lane 7 decision offset 24.8 to 33.8 ps (limit +-30)
  flat: fast fails, 8 misses:

The offsets are therefore judged on the extraction of the sign-off at both levels from D18 on. The
offset margin of D17 had rested on the lighter reading.

The core reset chain and the spine's trunk
------------------------------------------

In D17 the reset port fed one net with the top's reset synchronizer and all eight lane pins, and
repair built it into a chain of slew and rebuffer cells down the channel. Lane 7 sat behind the
port's buffer and 11 of them, 614 ps after the port at SS, and the lane needs about 320 ps more from
its pin to its first stage.

The reset is now planned as the core clock spine is (``flow/fixed_cde_top.tcl``). At the scan stage
a fixed LVT ``BUFx12f`` is placed beside each lane's ``core_rst_n`` pin, 2 um east of the lane
edge, and drives that pin and the buffer beside the next lane south. The first hangs on the port
alone, beside the port's own buffer for the top's synchronizer. The eight cells and nine nets are
marked dont-touch once they are wired, so that no repair resizes or buffers them. They route on the
ordinary layers. A segment is one lane pitch (57.8 um), and no layer range was needed::

  fixed: lane 0 core reset buffer reset_lane_0 (BUFx12f_ASAP7_75t_L) at 192.78 447.93
  fixed: lane 7 core reset buffer reset_lane_7 (BUFx12f_ASAP7_75t_L) at 192.78 43.47

Lane 7's pin now sees the reset 375 ps after the port at SS, and the path to its first stage keeps
+304.1 ps. The least setup slack of flat timing at SS is now +64.3 ps, between two registers of lane
5, which is the lane's own least slack in its sign-off.

The spine was brought back in the same build. An STA session on D18's netlist and SPEF put the
lever of each change at the lane pins:

=================================================  ============  ============
change                                             SS (ps)       FF (ps)
=================================================  ============  ============
core clock mux RVT to LVT                          -10.7         -3.5
core clock mux RVT to SLVT                         -16.8         -5.6
trunk buffers LVT to SLVT                          -20.2         -6.6
trunk buffers ``BUFx16f`` to ``BUFx24``            +23.6         +16.7
one more SLVT buffer in the lane's count chain     -15.1         -9.4
=================================================  ============  ============

The offsets needed at least 11.8 ps less at FF and at most 29.7 ps less at SS, to keep 8 ps of the
30 ps limit at both corners. A threshold moves SS three times as far as FF, and the count chain's
whole buffer gives 9.4 ps at FF. A stage of the trunk moves both corners about as a buffer of the
chain does. The trunk now takes three steps of 71 um from the mux to the root in place of four of
53 um (``spine_trunk_step`` 75 um), and the mux takes the LVT threshold of the spine's buffers, as
the link clock muxes do. The spine has 13 nets, and every stage kept their routes (``spine: the
last repair left the 13 spine nets' routes as they were``). Together they brought the lane pins'
core clock 29 ps earlier at SS and 13 ps earlier at FF, and the offsets to -21.3 to +20.9 ps.

Results
-------

Each top was built with ``make top`` on 8 threads, the sign-off's timing read with ``signoff run
signoff/cde_top.toml --only slack,electrical``, and flat timing with ``make flat-timing``. D19 was
built a second time from the committed scripts and gave the same DEF, netlist and SPEF.

===========================================  ===============  ===============  ===============
figure                                       D17              D18              D19
===========================================  ===============  ===============  ===============
sign-off setup, worst mode and corner        +104.4 ps        +104.5 ps        +100.3 ps
sign-off hold, worst mode and corner         +4.8 ps          +7.4 ps          +5.5 ps
flow's final report, setup SS / hold FF      +109.2 / +5.5    +103.8 / +7.4    +99.8 / +5.5
flat setup at SS, ``func``                   +27.1 ps         +37.2 ps         +64.3 ps
flat setup at SS, ``shift``, ``capture``     +304.9 ps        +307.5 ps        +378.3 ps
flat hold at FF, ``func``                    +5.2 ps          +5.2 ps          +5.2 ps
flat hold at FF, ``shift``, ``capture``      +5.2 ps          +5.2 ps          +1.7 ps
AHB outputs' flat hold at FF, test modes     +29.5 ps         +20.3 ps         +1.7 ps
east outputs' flat hold at FF, func / test   +41.6 / +43.8    +36.1 / +38.4    +34.7 / +37.0
``core_rst_n`` to lane 7, flat at SS         +27.1 ps         +37.2 ps         +304.1 ps
decision offsets, SS                         -9.2 to +0.5     +7.7 to +17.2    -21.3 to -10.6
decision offsets, FF                         +10.8 to +20.9   +23.4 to +33.8   +9.6 to +20.9
core clock insertion / skew, SS              539.7 / 57.7     547.6 / 49.0     526.2 / 56.6
core clock insertion / skew, FF              332.5 / 36.7     345.4 / 42.8     332.5 / 42.0
forwarded clock capture insertion, SS        141.3 to 141.6   141.1 to 141.3   141.1 to 141.3
hold buffers (``make buffers``)              300              301              179
SLVT share of the top                        2.7%             2.6%             4.4%
gcell edges over capacity before routing     0                0                0
===========================================  ===============  ===============  ===============

Flat timing passes D17 and D19 at both corners, and fails D18 on the offsets at FF. The forwarded
clocks keep 17.3 ps of capture skew and 17.5 ps of domain skew at SS in all three. D18's hold buffers
are D17's 300 and the one of its last repair, and its SLVT share is the layout's own count in the
final report, since ``make buffers`` and ``make vt-share`` were not run on it. D17's 300 hold
buffers were counted again from its files (``BUFFERS_FROM``). In D19 the chains to output ports hold
68 buffers in place of 128, and those from the banks' outputs to registers none in place of 53. Why
the latter need no padding in D19 was not looked into.

Not checked, or weak:

* No whole sign-off run of D19 was made, only the sign-off's slack and electrical checks. The
  sign-off's rule, antenna, LVS, IR and placement checks are not run on the new cells and routes.
* The offsets keep 8.7 ps of the limit at SS and 9.1 ps at FF. Any later change to either level
  must be judged by flat timing again.
* Flat timing reads the AHB outputs' hold in the test modes at +1.7 ps, against +6.9 ps in the
  flow's reading of ``hrdata[29]``. Flat timing's mean lies 2.4 ps after the flow's, and its
  reference register is a lane register, whose late arrival lies 2.8 ps further past the mean than
  that of the flow's reference in the top. D17 kept 29.5 ps there only because the padding of that
  layout ran past the margin. The specification asks no negative slack, so this was left.
* Neither the flow nor the sign-off times crosstalk, and the crosstalk reading of the layout tool
  was not used.
* The spine's trunk and mux were judged by flat timing only. The gate-level latency runs and the
  forwarded-clock report were not run again.
